# Abstract of a block whose die is not a rectangle, and its read-back

set block $::env(BLOCK)
set step $::env(ABSTRACT_STEP)
set view_dir [file normalize $::env(VIEW_DIR)]
source flow/lib/kit.tcl
source flow/$block/setup.tcl
set_thread_count 4

if {$step ni {write readback}} { error "unknown abstract step $step" }
set lef $view_dir/$design.lef
set reference $view_dir/${design}_abstract.txt

# Read-back in a session of its own, on the kit's technology LEF alone. What
# OpenROAD takes in must match what abstract_lef.py read, pin for pin and
# rectangle for rectangle on every layer.
if {$step eq "readback"} {
    read_lef $kit_tech_lef
    read_lef $lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} { error "$lef has no macro $design" }

    set found [dict create width [$master getWidth] height [$master getHeight] pins 0 pin_rects 0]
    foreach mterm [$master getMTerms] {
        dict incr found pins
        foreach mpin [$mterm getMPins] { dict incr found pin_rects [llength [$mpin getGeometry]] }
    }
    foreach box [$master getObstructions] { dict incr found obs:[[$box getTechLayer] getName] }

    set expected [exec python3 flow/lib/abstract_lef.py summary $lef]
    set differ {}
    foreach key [lsort -unique [concat [dict keys $found] [dict keys $expected]]] {
        set ours [expr {[dict exists $found $key] ? [dict get $found $key] : 0}]
        set theirs [expr {[dict exists $expected $key] ? [dict get $expected $key] : 0}]
        if {$ours != $theirs} { lappend differ "$key $ours, not $theirs" }
    }
    if {[llength $differ]} { error "$lef reads back otherwise than it parses: [join $differ {; }]" }
    puts "$lef reads back: $found"
    exit
}

read_db $::env(BUILD_DIR)/$block/$::env(VIEW_STAGE).odb

# Die outline and layers. Every layer up to the top signal layer is
# obstructed over the outline, and the layers above keep their real shapes.
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
set die {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend die [$point getX] [$point getY]
}

set signal_top [lindex [split $signal_layers -] end]
set cover {}
set open {}
set above 0
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT"} continue
    if {$above} { lappend open [$layer getName] } else { lappend cover [$layer getName] }
    if {[$layer getName] eq $signal_top} { set above 1 }
}
if {!$above} { error "top signal layer $signal_top is not in the technology" }

# write_abstract_lef copies the floorplan's notch obstructions into the
# abstract, and -bloat_occupied_layers then spreads every layer over the whole
# box. We keep its pins and rebuild its obstructions from the outline and from
# the unbloated abstract's real shapes.
set bloated $view_dir/${design}_bloated.lef.part
set exact $view_dir/${design}_exact.lef.part
file delete -force $lef $reference $lef.part $reference.part
try {
    write_abstract_lef -bloat_occupied_layers $bloated
    write_abstract_lef -bloat_factor 0 $exact
    puts [exec python3 flow/lib/abstract_lef.py rewrite $bloated $exact $lef.part $reference.part \
        --die $die --units $dbu --cover {*}$cover --open {*}$open]
    file rename -force $reference.part $reference
    file rename -force $lef.part $lef
} finally {
    file delete -force $bloated $exact $lef.part $reference.part
}
