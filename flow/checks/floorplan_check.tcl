# Placed block and flow settings against the floorplan targets

# Targets by block
array set targets {
    hsr_tile {
        utilisation 0.52
        region_share 0.50
        pin_edges {left right}
        pin_layers {M4 M5}
        top_layer M5
    }
}

source flow/lib/session.tcl
source flow/lib/floorplan.tcl

if {![info exists targets($block)]} { error "no floorplan targets for $block" }
set target $targets($block)
set database $block_dir/3_place.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
read_db $database

set db_block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$db_block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok text} {
    global failures
    if {$ok} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr failures
    }
}

proc area_um2 {box} {
    global dbu
    return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

# Utilisation: the floorplan's own figure of synthesised cells and taps
set core [$db_block getCoreArea]
set property [odb::dbDoubleProperty_find $db_block synthesised_cell_area]
if {$property eq "NULL"} {
    verdict utilisation 0 "the database does not record the synthesised cell area"
} else {
    set tap_area 0.0
    foreach inst [$db_block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    set used [expr {([$property getValue] + $tap_area) / [area_um2 $core]}]
    set goal [dict get $target utilisation]
    verdict utilisation [expr {$core_utilisation == $goal && $used <= $goal && $used >= $goal - 0.01}] \
        [format "setting %.2f, floorplan %.1f%% against %.0f%%" $core_utilisation [expr {100 * $used}] [expr {100 * $goal}]]
}

# Keep-outs: each unit region inside the core, within its share, holding all its unit's cells
set regions [$db_block getRegions]
verdict regions [expr {[llength $regions] > 0}] "[llength $regions] unit region(s)"
foreach region $regions {
    set name [$region getName]
    set boxes [$region getBoundaries]
    set region_area 0.0
    set inside_core 1
    foreach box $boxes {
        set region_area [expr {$region_area + [area_um2 $box]}]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            set inside_core 0
        }
    }
    set share [expr {$region_area / [area_um2 $core]}]
    verdict "region $name" [expr {$inside_core && $share <= [dict get $target region_share]}] \
        [format "%.0f%% of the core, limit %.0f%%, inside the core: %s" [expr {100 * $share}] \
            [expr {100 * [dict get $target region_share]}] [expr {$inside_core ? "yes" : "no"}]]

    set paths [unit_paths $block_dir/1_synth.units $register_file_module]
    set members [instances_under $paths]
    set outside 0
    foreach inst $members {
        set box [$inst getBBox]
        set in 0
        foreach boundary $boxes {
            if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
                [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} { set in 1 }
        }
        if {!$in && [$inst getGroup] eq [lindex [$region getGroups] 0]} { incr outside }
    }
    verdict "region $name cells" [expr {[llength $members] > 0 && $outside == 0}] \
        "[llength $members] cells of $register_file_module, $outside of its group outside the region"
}

# Pin sides, layers and order
set die [$db_block getDieArea]
set sides {}
set bad_layer 0
set unplaced 0
set positions {}
foreach bterm [$db_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        incr unplaced
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[[$box getTechLayer] getName] ni [dict get $target pin_layers]} { incr bad_layer }
    if {[$box xMin] == [$die xMin]} {
        set side left
    } elseif {[$box xMax] == [$die xMax]} {
        set side right
    } elseif {[$box yMin] == [$die yMin]} {
        set side bottom
    } elseif {[$box yMax] == [$die yMax]} {
        set side top
    } else {
        set side inside
    }
    dict incr sides $side
    lappend positions [list [$bterm getName] [expr {-([$box yMin] + [$box yMax])}]]
}
set edges [dict keys $sides]
verdict "pin sides" [expr {!$unplaced && [llength $edges] == 1 && [lindex $edges 0] in [dict get $target pin_edges]
        && [lindex $edges 0] eq $pin_edge}] \
    "pins by side: $sides, unplaced $unplaced, setting $pin_edge, allowed [dict get $target pin_edges]"
verdict "pin layers" [expr {$bad_layer == 0 && $pin_layer in [dict get $target pin_layers]}] \
    "$bad_layer pins off [dict get $target pin_layers], setting $pin_layer"
set expected {}
foreach group [read_pin_order $pin_order_file] { lappend expected {*}$group }
set placed {}
foreach item [lsort -integer -index 1 $positions] { lappend placed [lindex $item 0] }
verdict "pin order" [expr {$placed eq $expected}] "[llength $placed] pins against [llength $expected] in $pin_order_file"

# Macro and cell orientation: the fins allow no quarter turn
set turned 0
set macros 0
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros }
    if {[$inst getOrient] ni {R0 MX MY R180}} { incr turned }
}
verdict orientation [expr {$turned == 0}] "$macros macros, $turned instances turned a quarter"

# Routing layers: settings and the grid stop at the top layer
set top [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set setting_levels {}
foreach range [list $signal_layers $clock_layers] {
    lappend setting_levels [[$tech findLayer [lindex [split $range -] 1]] getRoutingLevel]
}
set above 0
foreach net [$db_block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [$via getTopLayer]
            }
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} { incr above }
        }
    }
}
set top_setting [[$tech findLayer $top_layer] getRoutingLevel]
verdict "routing layers" [expr {$above == 0 && [tcl::mathfunc::max {*}$setting_levels] <= $top && $top_setting == $top}] \
    "signal $signal_layers, clock $clock_layers, block top $top_layer, $above supply shapes above [dict get $target top_layer]"

if {$failures} { error "$failures floorplan check(s) failed" }
puts "floorplan check: all passed"
