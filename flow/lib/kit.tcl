# ASAP7 kit paths, corners and cell choices, shared by Yosys and OpenROAD

if {![info exists ::env(FLOW_HOME)] || ![file isdirectory $::env(FLOW_HOME)/platforms/asap7]} {
    error "FLOW_HOME must point at an OpenROAD flow tree that holds platforms/asap7"
}
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

# Threshold flavours, primary first
set kit_vts {LVT RVT SLVT}
array set kit_vt_tag {LVT L RVT R SLVT SL}

# Liberty files of one corner and flavour, gzipped ones through a run-time copy
proc kit_libs {corner vt} {
    global kit_lib_dir kit_vt_tag
    set tag $kit_vt_tag($vt)
    set files {}
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set date [dict get {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} $group]
        set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
        if {[file exists $kit_lib_dir/$name]} {
            lappend files $kit_lib_dir/$name
        } elseif {[file exists $kit_lib_dir/$name.gz]} {
            lappend files [kit_unzipped $kit_lib_dir/$name.gz]
        } else {
            error "kit library $name is missing"
        }
    }
    return $files
}

proc kit_unzipped {gz} {
    set dir [file join $::env(BUILD_DIR) flow lib]
    set out [file join $dir [file rootname [file tail $gz]]]
    if {![file exists $out]} {
        file mkdir $dir
        exec gzip -dc $gz > $out.[pid]
        file rename -force $out.[pid] $out
    }
    return $out
}

proc kit_corner_libs {corner} {
    global kit_vts
    set files {}
    foreach vt $kit_vts { lappend files {*}[kit_libs $corner $vt] }
    return $files
}

# Physical views
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs {}
foreach vt $kit_vts {
    lappend kit_cell_lefs $kit_dir/lef/asap7sc7p5t_28_$kit_vt_tag($vt)_1x_220121a.lef
}
set kit_setrc $kit_dir/setRC.tcl
set kit_tracks $kit_dir/openRoad/make_tracks.tcl
set kit_site asap7sc7p5t
set kit_row_height 0.270

# Cells kept out of mapping and repair. The platform's weak cells stay out, scan
# flops and clock gates come only from scan insertion and the clock-gate wrapper,
# and every flop must have a scan twin, so DFFHQx4, the falling-edge flops, the
# asynchronous flop and the latches are barred too.
set kit_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}

set kit_tap_cell TAPCELL_ASAP7_75t_R
set kit_tap_distance 25
set kit_tie_high {TIEHIx1_ASAP7_75t_L H}
set kit_tie_low {TIELOx1_ASAP7_75t_L L}
set kit_port_buffer BUFx2_ASAP7_75t_L
