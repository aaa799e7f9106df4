# Placed tile and its flow settings against the floorplan and scan targets

# Targets of the specification's floorplan and scan sections. The pin edge
# must face a vertical spine, and the top's floorplan check ties it to the
# tiles' orientation.
array set targets {
    hsr_tile {
        utilisation 0.52
        region_share 0.50
        pin_edges {left right}
        pin_layer M4
        pin_tracks 2
        signal_layers M2-M5
        top_layer M5
        chains 2
    }
}

source flow/lib/session.tcl
source flow/lib/floorplan.tcl

if {![info exists targets($block)]} { error "no floorplan targets for $block (the top has top_floorplan_check.tcl)" }
set target $targets($block)
set database $block_dir/3_place.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
set check_chains [expr {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS)}]
set selftest [expr {[info exists ::env(CHECK_SELFTEST)] && $::env(CHECK_SELFTEST)}]
if {![file exists $database]} { error "no database $database" }
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
read_db $database
puts "floorplan targets of $block on $database"

set db_block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$db_block getDbUnitsPerMicron]
set core [$db_block getCoreArea]
set die [$db_block getDieArea]

set results [dict create]
proc verdict {name ok text} {
    global results
    dict set results $name $ok
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc area_um2 {box} {
    return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

proc inside {inner outer} {
    return [expr {[$inner xMin] >= [$outer xMin] && [$inner xMax] <= [$outer xMax] &&
                  [$inner yMin] >= [$outer yMin] && [$inner yMax] <= [$outer yMax]}]
}

proc routing_level {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { error "no routing layer $name" }
    return [$layer getRoutingLevel]
}

proc layer_range {range} {
    if {![regexp {^(M\d+)-(M\d+)$} $range -> low high]} { error "layer range $range is not of the form Mi-Mj" }
    return [list [routing_level $low] [routing_level $high]]
}

proc is_tap {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_WELLTAP"}]
}

# Chain walk helpers: the one load of a net on a given pin, and the driver of a net
proc loads_on {net pin} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin} { lappend found [$iterm getInst] }
    }
    return $found
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
    }
    return {none {}}
}

# The clock port behind a flop's clock pin, through buffers, inverters and
# clock gates, or "none" where the path ends elsewhere
proc clock_port {net} {
    global clock_of_net
    set start $net
    if {[info exists clock_of_net($start)]} { return $clock_of_net($start) }
    set port none
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} { set port $driver; break }
        if {$kind ne "inst"} break
        set name [[$driver getMaster] getName]
        if {[regexp {^ICG} $name]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $name]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
        if {$net eq "NULL"} break
    }
    set clock_of_net($start) $port
    return $port
}

# The next stop of a chain after a net: the flops whose scan input it reaches
# through buffers, and the scan outputs it reaches
proc chain_next {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    lappend flops $inst
                } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} { lappend further $out }
                }
            }
        }
        set nets $further
    }
    return [list $flops $ports]
}

# Self-test: one defect for every target, so that each verdict below must fail
if {$selftest} {
    puts "self-test: the database and settings are changed in memory and every target must fail"
    set property [odb::dbDoubleProperty_find $db_block synthesised_cell_area]
    if {$property ne "NULL"} { $property setValue [expr {[$property getValue] * 1.5}] }
    puts "self-test: synthesised cell area raised by half"

    set region [lindex [$db_block getRegions] 0]
    set low [expr {[$core yMin] + round(0.4 * [$core dy])}]
    odb::dbBox_create $region [$core xMin] $low [$core xMax] [$core yMax]
    set group [lindex [$region getGroups] 0]
    foreach member [instances_under [unit_paths $block_dir/1_synth.units $register_file_module]] {
        if {[$member getGroup] eq $group} break
    }
    # The bottom-right corner of the core lies outside the register file's
    # column and outside the added box.
    $member setLocation [expr {[$core xMax] - [[$member getBBox] getDX]}] [$core yMin]
    puts "self-test: region [$region getName] given the upper 60% of the core, [$member getName] moved out of it"

    set rows [$db_block getRows]
    set row_taps [dict create]
    foreach inst [$db_block getInsts] {
        if {[is_tap $inst]} { dict lappend row_taps [[$inst getBBox] yMin] $inst }
    }
    set middle_row [lindex $rows 1]
    set row_insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
        [dict get $row_taps [[$middle_row getBBox] yMin]]]
    odb::dbInst_destroy [lindex $row_insts [expr {[llength $row_insts] / 2}]]
    set edge_row [lindex $rows 3]
    set edge_insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
        [dict get $row_taps [[$edge_row getBBox] yMin]]]
    odb::dbInst_destroy [lindex $edge_insts 0]
    puts "self-test: the middle tap of [$middle_row getName] and the left end cap of [$edge_row getName] removed"

    set pin [lindex [[$db_block findBTerm pair_valid] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_destroy $box
    set x [expr {([$die xMax] + [$die xMin]) / 2}]
    odb::dbBox_create $pin [$tech findLayer M5] $x [$die yMin] [expr {$x + $height}] [expr {[$die yMin] + $width}]
    puts "self-test: pair_valid moved to the middle of the bottom edge on M5"

    set pin [lindex [[$db_block findBTerm {pair_record[100]}] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set neighbour [lindex [[lindex [[$db_block findBTerm {pair_record[101]}] getBPins] 0] getBoxes] 0]
    lassign [list [$box xMin] [$box xMax] [expr {[$box yMax] - [$box yMin]}] [$box getTechLayer]] x1 x2 height layer
    odb::dbBox_destroy $box
    set y [expr {[$neighbour yMin] + round(0.048 * $dbu)}]
    odb::dbBox_create $pin $layer $x1 $y $x2 [expr {$y + $height}]
    puts "self-test: pair_record\[100\] moved to one M4 track from pair_record\[101\]"

    foreach inst [$db_block getInsts] {
        if {![is_tap $inst]} { $inst setOrient R90; puts "self-test: [$inst getName] turned R90"; break }
    }

    set supply [$db_block findNet VDD]
    set swire [odb::dbSWire_create $supply ROUTED]
    odb::dbSBox_create $swire [$tech findLayer M6] [$core xMin] [$core yMin] [$core xMax] \
        [expr {[$core yMin] + round(0.5 * $dbu)}] STRIPE
    set signal_layers M2-M6
    puts "self-test: a VDD strap added on M6 and the signal layers set to $signal_layers"

    if {$check_chains} {
        set flops {}
        foreach inst [$db_block getInsts] {
            if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
        }
        foreach skipped [lrange $flops 10 end] {
            set next_flop [loads_on [[$skipped findITerm QN] getNet] SI]
            if {[llength $next_flop] == 1} break
        }
        set before [[$skipped findITerm SI] getNet]
        [$skipped findITerm SI] disconnect
        [$next_flop findITerm SI] disconnect
        [$next_flop findITerm SI] connect $before
        puts "self-test: [$skipped getName] taken out of its chain"

        set victim [lindex $flops 20]
        [$victim findITerm CLK] disconnect
        [$victim findITerm CLK] connect [[$db_block findBTerm pair_valid] getNet]
        puts "self-test: [$victim getName] clocked from pair_valid"
    }
}

# Utilisation: the floorplan's own figure of synthesised cells and taps
set property [odb::dbDoubleProperty_find $db_block synthesised_cell_area]
if {$property eq "NULL"} {
    verdict utilisation 0 "the database does not record the synthesised cell area"
} else {
    set tap_area 0.0
    foreach inst [$db_block getInsts] {
        if {[is_tap $inst]} { set tap_area [expr {$tap_area + [area_um2 [$inst getBBox]]}] }
    }
    set used [expr {([$property getValue] + $tap_area) / [area_um2 $core]}]
    set goal [dict get $target utilisation]
    verdict utilisation [expr {$core_utilisation == $goal && $used <= $goal && $used >= $goal - 0.01}] \
        [format "setting %.2f, floorplan %.1f%% against %.0f%%" $core_utilisation [expr {100 * $used}] [expr {100 * $goal}]]
}

# Keep-outs: the register file's region
#
# Buffers that repair adds under the unit's name join no group and may sit
# outside, so only the group's own members are held to the region.
set regions [$db_block getRegions]
set limit [dict get $target region_share]
if {[llength $regions] != 1} {
    verdict region 0 "[llength $regions] regions, one expected"
    verdict "region cells" 0 "no single region to hold the register file"
} else {
    set region [lindex $regions 0]
    set boxes [$region getBoundaries]
    set region_area 0.0
    set outside_core 0
    foreach box $boxes {
        set region_area [expr {$region_area + [area_um2 $box]}]
        if {![inside $box $core]} { incr outside_core }
    }
    set share [expr {$region_area / [area_um2 $core]}]
    verdict region [expr {$share <= $limit && $register_file_share_max <= $limit && !$outside_core}] \
        [format "%s %.0f%% of the core, limit %.0f%% (setting %.0f%%), %d boxes outside the core" [$region getName] \
            [expr {100 * $share}] [expr {100 * $limit}] [expr {100 * $register_file_share_max}] $outside_core]

    set group [lindex [$region getGroups] 0]
    set members 0
    set outside 0
    set others 0
    foreach inst [instances_under [unit_paths $block_dir/1_synth.units $register_file_module]] {
        if {[$inst getGroup] ne $group} {
            incr others
            continue
        }
        incr members
        set in 0
        foreach box $boxes { if {[inside [$inst getBBox] $box]} { set in 1 } }
        if {!$in} { incr outside }
    }
    verdict "region cells" [expr {$members > 0 && $outside == 0}] \
        "$members cells of $register_file_module in its group, $outside of them outside the region, $others added later"
}

# Keep-outs: taps and end caps
#
# The floorplan runs tapcell at the kit distance with the tap cell as end cap,
# which gives every row a cap at each end and a tap at least every two kit
# distances, the rows offset by one distance.
set taps_by_row [dict create]
set foreign 0
foreach inst [$db_block getInsts] {
    if {![is_tap $inst]} continue
    if {[[$inst getMaster] getName] ne $kit_tap_cell} { incr foreign }
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set gap_limit [expr {round(2 * $kit_tap_distance * $dbu)}]
set no_cap 0
set wide_gaps 0
set widest 0
set rows [$db_block getRows]
foreach row $rows {
    set box [$row getBBox]
    set taps [expr {[dict exists $taps_by_row [$box yMin]] ? [lsort -integer -index 0 [dict get $taps_by_row [$box yMin]]] : {}}]
    if {![llength $taps] || [lindex $taps 0 0] != [$box xMin] || [lindex $taps end 1] != [$box xMax]} { incr no_cap }
    set previous [$box xMin]
    foreach tap $taps {
        set gap [expr {[lindex $tap 0] - $previous}]
        set widest [expr {max($widest, $gap)}]
        if {$gap > $gap_limit} { incr wide_gaps }
        set previous [lindex $tap 0]
    }
    set gap [expr {[$box xMax] - $previous}]
    set widest [expr {max($widest, $gap)}]
    if {$gap > $gap_limit} { incr wide_gaps }
}
verdict taps [expr {[llength $rows] > 0 && !$no_cap && !$wide_gaps && !$foreign}] \
    [format "%d rows, %d without an end cap at both ends, %d gaps over %.0f um (widest %.2f um), %d taps not %s" \
        [llength $rows] $no_cap $wide_gaps [um $gap_limit] [um $widest] $foreign $kit_tap_cell]

# Pin sides, layer, spacing and order
set sides [dict create]
set layers [dict create]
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
    dict incr layers [[$box getTechLayer] getName]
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
    lappend positions [list [$bterm getName] [expr {[$box yMin] + [$box yMax]}]]
}
set edges [dict keys $sides]
verdict "pin sides" [expr {!$unplaced && [llength $edges] == 1 && [lindex $edges 0] eq $pin_edge
        && $pin_edge in [dict get $target pin_edges]}] \
    "pins by side: $sides, unplaced $unplaced, setting $pin_edge, allowed [dict get $target pin_edges]"
set layer_names [dict keys $layers]
set goal [dict get $target pin_layer]
verdict "pin layer" [expr {$layer_names eq [list $goal] && $pin_layer eq $goal}] \
    "pins by layer: $layers, setting $pin_layer, target $goal"

# Pins from the top of the edge down, by twice their centre
set sorted [lsort -integer -decreasing -index 1 $positions]
set track_y [[$db_block findTrackGrid [$tech findLayer $goal]] getGridY]
set pitch [expr {[lindex $track_y 1] - [lindex $track_y 0]}]
set closest ""
for {set i 1} {$i < [llength $sorted]} {incr i} {
    set distance [expr {([lindex $sorted $i-1 1] - [lindex $sorted $i 1]) / 2}]
    if {$closest eq "" || $distance < $closest} { set closest $distance }
}
set tracks [dict get $target pin_tracks]
verdict "pin spacing" [expr {$closest ne "" && $closest >= $tracks * $pitch}] \
    [format "closest pins %.3f um apart, limit %d tracks of %.3f um" [um [expr {$closest eq "" ? 0 : $closest}]] $tracks [um $pitch]]

set expected {}
foreach group [read_pin_order $pin_order_file] { lappend expected {*}$group }
set placed [lmap item $sorted {lindex $item 0}]
verdict "pin order" [expr {$placed eq $expected}] "[llength $placed] pins against [llength $expected] in $pin_order_file"

# Orientation: the fins allow no quarter turn
set turned 0
set macros 0
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros }
    if {[$inst getOrient] ni {R0 MX MY R180}} { incr turned }
}
verdict orientation [expr {$turned == 0}] "$macros macros, $turned instances turned a quarter"

# Routing layers: the settings, and no shape above the block's top layer
set top [routing_level [dict get $target top_layer]]
lassign [layer_range $signal_layers] signal_low signal_high
lassign [layer_range $clock_layers] clock_low clock_high
set settings_ok [expr {$signal_layers eq [dict get $target signal_layers] && $clock_low >= $signal_low
    && $clock_high <= $signal_high && [routing_level $top_layer] == $top}]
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
foreach bterm [$db_block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top} { incr above }
        }
    }
}
foreach obstruction [$db_block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} { incr above }
}
verdict "routing layers" [expr {$settings_ok && $above == 0}] \
    "signal $signal_layers (target [dict get $target signal_layers]), clock $clock_layers, top $top_layer; $above shapes above [dict get $target top_layer]"

# Chains, on a database of the scan stage: the report against the stitched
# database, then the count, the balance and one clock for each chain
if {!$check_chains} {
    puts "SKIP chains: not asked for (CHECK_CHAINS=1 checks a database of the scan stage)"
} else {
    set report_file [file dirname $database]/reports/3_scan_chains.txt
    set listed [dict create]
    set unscanned {}
    set bad_lines {}
    if {![file exists $report_file]} {
        lappend bad_lines "no chain report $report_file"
    } else {
        set handle [open $report_file]
        set number 0
        set current ""
        foreach line [split [read $handle] \n] {
            incr number
            if {[string trim $line] eq ""} continue
            if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) (\S+)$} $line -> bit in out length clock]} {
                if {$bit != $in || $bit != $out || [dict exists $listed $bit]} { lappend bad_lines "line $number: $line" }
                dict set listed $bit [dict create length $length clock $clock flops {}]
                set current $bit
            } elseif {[regexp {^  (\S+)$} $line -> name] && $current ne ""} {
                dict with listed $current { lappend flops $name }
            } elseif {[regexp {^unscanned (\S+)$} $line -> name]} {
                lappend unscanned $name
                set current ""
            } else {
                lappend bad_lines "line $number not understood: $line"
            }
        }
        close $handle
    }

    set scan_bits {}
    foreach bterm [$db_block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} { lappend scan_bits $bit }
    }
    set scan_bits [lsort -integer $scan_bits]

    # Walk each chain in the database from its scan input to its scan output
    set walked [dict create]
    set broken {}
    foreach bit $scan_bits {
        set net [[$db_block findBTerm scan_in\[$bit\]] getNet]
        set flops {}
        while 1 {
            lassign [chain_next $net] next ports
            set ports [lsearch -all -inline -glob $ports scan_out*]
            if {[llength $next] == 1 && ![llength $ports]} {
                set flop [lindex $next 0]
                lappend flops $flop
                set net [[$flop findITerm QN] getNet]
                if {$net ne "NULL" && [llength $flops] <= 100000} continue
            }
            if {[llength $next] || $ports ne [list scan_out\[$bit\]]} {
                lappend broken "chain $bit after [llength $flops] flops: [llength $next] scan inputs and outputs {$ports}"
            }
            break
        }
        dict set walked $bit $flops
    }

    # Every flop on exactly one chain, or listed as left off
    set on_chains [dict create]
    dict for {bit flops} $walked { foreach flop $flops { dict incr on_chains [$flop getName] } }
    set twice [llength [lmap {name count} $on_chains {expr {$count > 1 ? $name : [continue]}}]]
    set off 0
    foreach inst [$db_block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [regexp {^ICG} [$master getName]]} continue
        if {![dict exists $on_chains [$inst getName]] && [$inst getName] ni $unscanned} { incr off }
    }

    set differ 0
    dict for {bit flops} $walked {
        set names [lmap flop $flops {$flop getName}]
        if {![dict exists $listed $bit] || [dict get $listed $bit flops] ne $names
            || [dict get $listed $bit length] != [llength $names]} { incr differ }
    }
    set lengths [lmap bit $scan_bits {llength [dict get $walked $bit]}]
    set balanced [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
    set goal [dict get $target chains]
    verdict chains [expr {!$differ && ![llength $broken] && ![llength $bad_lines] && $twice == 0 && $off == 0 && $balanced
            && [llength $scan_bits] == $goal && [dict size $listed] == $goal}] \
        "[llength $scan_bits] scan inputs, [dict size $listed] chains in the report, target $goal; lengths $lengths;\
        [llength $unscanned] flops left off; $off flops on no chain, $twice on two; $differ chains differ from the report;\
        [llength $broken] broken[expr {[llength $broken] ? " ([lindex $broken 0])" : ""}][expr {[llength $bad_lines] ? "; report: [lindex $bad_lines 0]" : ""}]"

    # One clock domain for each chain, traced from each flop's clock pin
    set mixed {}
    set domains {}
    dict for {bit flops} $walked {
        set ports [dict create]
        foreach flop $flops { dict incr ports [clock_port [[$flop findITerm CLK] getNet]] }
        set clock [expr {[dict exists $listed $bit] ? [dict get $listed $bit clock] : "?"}]
        lappend domains "$bit [join [dict keys $ports] ,]"
        if {[dict size $ports] != 1 || [lindex [dict keys $ports] 0] ne $clock} { lappend mixed "chain $bit: $ports, report $clock" }
    }
    verdict "chain clocks" [expr {[dict size $walked] && ![llength $mixed]}] \
        "clock by chain: [join $domains {; }][expr {[llength $mixed] ? "; first mismatch: [lindex $mixed 0]" : ""}]"
}

# Verdict, or for the self-test the targets that failed as they must
set names [dict keys $results]
if {$selftest} {
    set missed [lmap name $names {expr {[dict get $results $name] ? $name : [continue]}}]
    if {[llength $missed]} { error "self-test: [join $missed {, }] passed on a bad database" }
    puts "floorplan check self-test: all [llength $names] targets failed on the bad database"
} else {
    set failed [lmap name $names {expr {[dict get $results $name] ? [continue] : $name}}]
    if {[llength $failed]} { error "floorplan check failed: [join $failed {, }]" }
    puts "floorplan check: all [llength $names] targets passed"
}
