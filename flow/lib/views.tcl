# Views of a hardened block: its LEF, its pin table, its Liberty at one corner
# or its constraints in one mode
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

if {$view ni {lef pins SS TT FF func shift}} { error "unknown view $view" }

# A view is written under a temporary name and renamed once it is whole. A
# writer that fails or writes nothing leaves no file.
proc write_view {path args} {
    set part $path.part
    file delete -force $part
    if {[catch {uplevel 1 [list {*}$args $part]} message options]} {
        file delete -force $part
        return -options $options $message
    }
    if {![file isfile $part] || [file size $part] == 0} {
        file delete -force $part
        error "$path: [lindex $args 0] wrote nothing"
    }
    file rename -force $part $path
}

# Pin table
#
# The top's floorplan takes the tile's pins from the tile's LEF, so the table
# reads each pin's place from the LEF just written and checks it against the
# pin order file. It keeps that file's form, one pin a line in groups, with
# the place after a '#', so read_pin_order reads it as well.
if {$view eq "pins"} {
    if {![info exists pin_order_file]} { error "$design has no pin order file" }
    source flow/lib/floorplan.tcl
    read_lef $kit_tech_lef
    read_lef $view_dir/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} { error "$view_dir/$design.lef has no macro $design" }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]

    set placed {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set boxes {}
        foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
        if {[llength $boxes] != 1} { error "pin $name has [llength $boxes] shapes in the LEF, expected one" }
        set box [lindex $boxes 0]
        set on_edge [dict get [list left [expr {[$box xMin] == 0}] right [expr {[$box xMax] == $width}] \
            bottom [expr {[$box yMin] == 0}] top [expr {[$box yMax] == $height}]] $pin_edge]
        if {!$on_edge} { error "pin $name is not on the $pin_edge edge" }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend placed [list $name [string tolower [$mterm getIoType]] [[$box getTechLayer] getName] $x $y]
    }

    # First pin at the top of a side edge, or at the left of a top or bottom one
    if {$pin_edge in {left right}} {
        set placed [lsort -real -decreasing -index 4 $placed]
    } else {
        set placed [lsort -real -increasing -index 3 $placed]
    }
    set groups [read_pin_order $pin_order_file]
    set expected [concat {*}$groups]
    set order [lmap pin $placed {lindex $pin 0}]
    if {$order ne $expected} {
        set index 0
        while {[lindex $order $index] eq [lindex $expected $index]} { incr index }
        error [format "the LEF's pin %d is %s where %s names %s (%d pins in the LEF, %d in the file)" \
            [expr {$index + 1}] [lindex $order $index] $pin_order_file [lindex $expected $index] \
            [llength $order] [llength $expected]]
    }

    proc write_pin_table {path} {
        global design pin_edge groups placed expected
        set handle [open $path w]
        puts $handle "# $design pins along its $pin_edge edge, from $design.lef, in the groups of the pin order"
        puts $handle "# file. Written by flow/lib/views.tcl. Places are pin centres in um in the block's own"
        puts $handle "# frame (R0), which a mirrored instance flips."
        puts $handle "#"
        puts $handle [format "%-20s # %-10s %-6s %9s %9s" "# pin" direction layer "x (um)" "y (um)"]
        set index 0
        foreach group $groups {
            puts $handle ""
            foreach name $group {
                lassign [lindex $placed $index] name direction layer x y
                puts $handle [format "%-20s # %-10s %-6s %9.3f %9.3f" $name $direction $layer $x $y]
                incr index
            }
        }
        close $handle
        if {[concat {*}[read_pin_order $path]] ne $expected} { error "the pin table does not read back as the pin order" }
    }
    write_view $view_dir/${design}_pin_order.txt write_pin_table
    puts "$view_dir/${design}_pin_order.txt: [llength $placed] pins in [llength $groups] groups"
    exit
}

read_db $block_dir/$stage.odb

# Abstract
if {$view eq "lef"} {
    write_view $view_dir/$design.lef write_abstract_lef -bloat_occupied_layers
    exit
}

# Corner: the Liberty's own, and SS for the constraints
set corner [expr {$view in {func shift} ? "SS" : $view}]
suppress_message STA 1212
suppress_message STA 1111
foreach lib [kit_corner_libs $corner] { read_liberty $lib }

# Macros. The memories have a typical view only, and a block's setup names
# its macros' slow and fast views, so the typical one follows the slow list.
if {[info exists macro_libs(SS)]} {
    set libs [expr {[info exists macro_libs($corner)] ? $macro_libs($corner) : [string map {_SS.lib _TT.lib} $macro_libs(SS)]}]
    foreach lib $libs {
        if {![file exists $lib]} { error "macro view $lib is missing" }
        read_liberty $lib
    }
}

# Constraints of one mode, selected as sign-off selects it, with every port
# budget in figures, for integration. The parasitics are read first, so that
# the budgets' reference registers are picked from extracted latencies, as in
# sign-off.
if {$view in {func shift}} {
    if {$stage eq "6_final"} { read_spef $block_dir/6_final.spef }
    set ::SIGNOFF_MODE $view
    if {[regexp {^[4-6]_} $stage]} { set ::clock_tree_built 1 }
    read_sdc $sdc_file
    write_view $view_dir/${design}_$view.sdc write_sdc -no_timestamp
    exit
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

# Timing model with an input slew limit on every input pin. write_timing_model
# writes no max_transition and has no option for one, so liberty_limits.py
# adds its corner's limit to the written file.
proc write_liberty {path} {
    global design view
    set model $path.model
    try {
        write_timing_model -library_name ${design}_$view -cell_name $design $model
        puts [exec python3 flow/lib/liberty_limits.py add $model $path]
    } finally {
        file delete -force $model
    }
}
write_view $view_dir/${design}_$view.lib write_liberty
