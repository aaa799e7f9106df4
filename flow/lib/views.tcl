# Abstract views of a hardened block: its LEF, or its Liberty at one corner
#
# Each Liberty is written in a session that holds that corner alone, because
# with several corners loaded every view gets the slow clock-to-output.

set block $::env(BLOCK)
set stage $::env(VIEW_STAGE)
set view $::env(VIEW)
set block_dir $::env(BUILD_DIR)/$block
if {[info exists ::env(VIEW_DIR)]} {
    set view_dir [file normalize $::env(VIEW_DIR)]
} else {
    set view_dir $block_dir/views
}
source flow/lib/kit.tcl
source flow/$block/setup.tcl
file mkdir $view_dir
set_thread_count 4

read_db $block_dir/$stage.odb

# Abstract
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef.part
    file rename -force $view_dir/$design.lef.part $view_dir/$design.lef
    exit
}

# One corner
if {$view ni {SS TT FF}} { error "unknown view $view" }
suppress_message STA 1212
suppress_message STA 1111
foreach lib [kit_corner_libs $view] { read_liberty $lib }

# Macros. The memories have a typical view only, and a block's setup names
# its macros' slow and fast views, so the typical one follows the slow list.
if {[info exists macro_libs(SS)]} {
    set libs [expr {[info exists macro_libs($view)] ? $macro_libs($view) : [string map {_SS.lib _TT.lib} $macro_libs(SS)]}]
    foreach lib $libs {
        if {![file exists $lib]} { error "macro view $lib is missing" }
        read_liberty $lib
    }
}

# The block's constraints less its driving cells, because write_timing_model
# would add the driver's delay to every arc and the top would read hold from
# the block that much better than flat timing does.
set handle [open $sdc_file]
set text [read $handle]
close $handle
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}]
if {[llength $kept] != [llength [split $text \n]] - 1} {
    error "$sdc_file: expected one set_driving_cell line"
}
set view_sdc $view_dir/$design.view.sdc
set handle [open $view_sdc w]
puts $handle [join $kept \n]
close $handle
if {[regexp {^[4-6]_} $stage]} { set ::clock_tree_built 1 }
read_sdc $view_sdc
source $kit_setrc

# Parasitics: extracted for the routed block, estimated from placement before
# it. A floorplan stage has no placement, so its arcs leave the wires out.
if {$stage eq "6_final"} {
    read_spef $block_dir/6_final.spef
} elseif {[regexp {^[3-5]_} $stage]} {
    estimate_parasitics -placement
}

# The constraints as the timer holds them, every port budget in figures, for
# integration
if {$view eq "SS"} { write_sdc -no_timestamp $view_dir/$design.sdc }

write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib.part
file rename -force $view_dir/${design}_$view.lib.part $view_dir/${design}_$view.lib
