# hsr_top block settings, by stage

set design hsr_top
set sdc_file constraints/hsr_top.sdc

# Hardened tile and memories. The tile's views are the routed tile's, except
# in the stages that the build points at the views of an earlier tile stage.
if {[info exists ::env(TILE_VIEWS_DIR)]} {
    set tile_views [file normalize $::env(TILE_VIEWS_DIR)]
} else {
    set tile_views $::env(BUILD_DIR)/hsr_tile/views
}
set memory_masters {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64}
set macro_lefs [list $tile_views/hsr_tile.lef]
foreach memory $memory_masters { lappend macro_lefs $kit_dir/lef/$memory.lef }

# The memories have a typical view only, which serves both corners. Its
# second reading only warns that the library exists (STA-1140).
foreach corner {SS FF} {
    set macro_libs($corner) [list $tile_views/hsr_tile_$corner.lib]
    foreach memory $memory_masters { lappend macro_libs($corner) $kit_lib_dir/$memory.lib }
}

# Synthesis
set tile_files {
    rtl/hsr_tile.v rtl/hsr_pair_buffer.v rtl/hsr_tile_setup.v rtl/hsr_tile_issue.v
    rtl/hsr_lane.v rtl/hsr_sample_regs.v rtl/hsr_tile_ctrl.v
}
set rtl_files {}
foreach file [lsort [glob -nocomplain rtl/*.v]] {
    if {$file ni $tile_files} { lappend rtl_files $file }
}
set blackbox_files [list rtl/hsr_tile.v]
foreach memory $memory_masters { lappend blackbox_files tb/models/$memory.v }
set clock_period 888.8
set abc_vts {LVT RVT SLVT}
set keep_units {
    hsr_hub hsr_sample_store hsr_vis_out hsr_apb_regs hsr_apb_core hsr_spine hsr_clock_gate
}

# Floorplan
set core_utilisation 0.54
set core_margin 1.08
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_order_files {
    left flow/hsr_top/pins_left.txt
    bottom flow/hsr_top/pins_bottom.txt
    notch_left flow/hsr_top/pins_notch_left.txt
    notch_bottom flow/hsr_top/pins_notch_bottom.txt
    spine_bottom flow/hsr_top/pins_spine_bottom.txt
}

# Routing layers, power included
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M9

# Placement. Setup repair sizes the few long paths from the primitive and
# visibility ports, which placement alone leaves up to 140 ps short.
set place_density 0.62
set place_repair_timing 1
