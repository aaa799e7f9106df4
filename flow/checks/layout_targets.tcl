# Layout targets of the specification on one database of either level

array set targets {
    hsr_tile {
        utilisation 0.52
        region_share_max 0.50
        tiles 0
    }
    hsr_top {
        utilisation 0.54
        channel_max 12.0
        tiles 8
    }
}
set slvt_max_pct 35

if {![info exists ::env(BLOCK)] || ![info exists targets($::env(BLOCK))]} {
    error "BLOCK must name hsr_tile or hsr_top"
}
set block $::env(BLOCK)
set target $targets($block)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set database $build_dir/$block/6_final.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
set selftest [expr {[info exists ::env(CHECK_SELFTEST)] && $::env(CHECK_SELFTEST)}]
source flow/lib/floorplan.tcl
source flow/lib/kit.tcl

if {![file exists $database]} { error "no database $database" }
read_db $database
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
puts "layout targets of $block on $database"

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

proc box_area {box} {
    return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

proc overlap_area {a b} {
    set dx [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set dy [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$dx <= 0 || $dy <= 0} { return 0.0 }
    return [expr {[um $dx] * [um $dy]}]
}

proc inside {inner outer} {
    return [expr {[$inner xMin] >= [$outer xMin] && [$inner xMax] <= [$outer xMax] &&
                  [$inner yMin] >= [$outer yMin] && [$inner yMax] <= [$outer yMax]}]
}

# Macros by kind
set tiles {}
set memories {}
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "hsr_tile"} {
        lappend tiles $inst
    } else {
        lappend memories $inst
    }
}

# Notch of the top: the hard placement blockage at the die's top-right
# corner. The L-shaped die adds one of its own, so two may lie on one box.
set die [$db_block getDieArea]
set core [$db_block getCoreArea]
set notch ""
if {$block eq "hsr_top"} {
    set found [dict create]
    foreach blockage [$db_block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            dict set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $box
        }
    }
    if {[dict size $found] == 1} {
        set notch [lindex [dict values $found] 0]
        puts [format "notch %.2f x %.2f um at (%.2f, %.2f)" [um [$notch getDX]] [um [$notch getDY]] \
            [um [$notch xMin]] [um [$notch yMin]]]
    } else {
        puts "expected one hard blockage box at the die's top-right corner, found [dict size $found]"
    }
}

# Self-test: one defect for every target, so that each verdict below must fail
if {$selftest} {
    puts "self-test: the database is changed in memory and every target must fail"
    set property [odb::dbDoubleProperty_find $db_block synthesised_cell_area]
    if {$property ne "NULL"} { $property setValue [expr {[$property getValue] * 1.5}] }

    set swapped 0
    foreach inst [$db_block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^(\w+)_ASAP7_75t_(L|R)$} $name -> cell]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
        set twin [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
    }
    puts "self-test: $swapped cells made SLVT"

    set barred 0
    foreach inst [$db_block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^BUFx2_ASAP7_75t_(L|R|SL)$} $name -> tag]} continue
        set twin [[ord::get_db] findMaster HB1xp67_ASAP7_75t_$tag]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr barred }
        if {$barred} break
    }
    puts "self-test: $barred buffer made HB1xp67, a cell of the dont-use list"

    set moved [expr {$block eq "hsr_tile" ? "pair_valid" : "prim_valid"}]
    set pin [lindex [[$db_block findBTerm $moved] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_destroy $box
    set x [expr {([$die xMax] + [$die xMin]) / 2}]
    odb::dbBox_create $pin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
    puts "self-test: $moved moved to the middle of the die's bottom edge"

    if {$block eq "hsr_tile"} {
        foreach region [$db_block getRegions] {
            odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] [$core yMax]
        }
        puts "self-test: every region grown to the whole core"
    } else {
        set tile [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tiles] 1]
        lassign [$tile getLocation] x y
        $tile setPlacementStatus PLACED
        $tile setLocation $x [expr {$y + round(15 * $dbu)}]
        puts "self-test: [$tile getName] moved 15 um up"
    }
}

# Utilisation: the floorplan's own figure of synthesised cells, taps and
# macros against the core, for the top an L without the notch. The L is the
# core's box less the notch, so the core margin along the notch counts as
# core, about 550 um2 or 0.15 points at the top.
set property [odb::dbDoubleProperty_find $db_block synthesised_cell_area]
set core_area [box_area $core]
if {$notch ne ""} { set core_area [expr {$core_area - [overlap_area $core $notch]}] }
if {$property eq "NULL"} {
    verdict utilisation 0 "the database does not record the synthesised cell area"
} elseif {$block eq "hsr_top" && $notch eq ""} {
    verdict utilisation 0 "no notch, so no L-shaped core"
} else {
    set tap_area 0.0
    set taps 0
    foreach inst [$db_block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr taps
        }
    }
    set macro_area 0.0
    foreach inst [concat $tiles $memories] {
        set master [$inst getMaster]
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set used [expr {([$property getValue] + $tap_area + $macro_area) / $core_area}]
    set goal [dict get $target utilisation]
    verdict utilisation [expr {$used <= $goal && $used >= $goal - 0.01}] \
        [format "%.1f%% (cells %.0f um2, %d taps %.0f um2, macros %.0f um2, core %.0f um2) against %.0f%%" \
            [expr {100 * $used}] [$property getValue] $taps $tap_area $macro_area $core_area [expr {100 * $goal}]]
}

# Channels between tiles
#
# Two tiles are neighbours when their facing edges overlap by at least half
# an edge and no other tile lies in the gap. Where a pin edge faces the gap
# it is a spine, which holds the register stage and is reported only. Any
# other gap is a plain channel, and its width is limited.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    if {!$count} { return none }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set distances [list left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] \
        bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

proc gap_is_clear {tiles a b x1 y1 x2 y2} {
    foreach other $tiles {
        if {$other eq $a || $other eq $b} continue
        set box [$other getBBox]
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} { return 0 }
    }
    return 1
}

proc cells_in {x1 y1 x2 y2} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set box [$inst getBBox]
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} { incr count }
    }
    return $count
}

if {[dict get $target tiles]} {
    set expected [dict get $target tiles]
    if {[llength $tiles] != $expected} {
        verdict channels 0 "[llength $tiles] tiles placed, $expected expected"
    } else {
        set edges [dict create]
        foreach tile $tiles { dict set edges $tile [pin_edge $tile] }
        set plain {}
        set spines {}
        foreach a $tiles {
            foreach b $tiles {
                if {$a eq $b} continue
                set box_a [$a getBBox]
                set box_b [$b getBBox]
                # b to the right of a, then b above a
                foreach {axis side_a side_b} {x right left y top bottom} {
                    if {$axis eq "x"} {
                        set gap [expr {[$box_b xMin] - [$box_a xMax]}]
                        set low [expr {max([$box_a yMin], [$box_b yMin])}]
                        set high [expr {min([$box_a yMax], [$box_b yMax])}]
                        set edge [expr {min([$box_a getDY], [$box_b getDY])}]
                        set region [list [$box_a xMax] $low [$box_b xMin] $high]
                    } else {
                        set gap [expr {[$box_b yMin] - [$box_a yMax]}]
                        set low [expr {max([$box_a xMin], [$box_b xMin])}]
                        set high [expr {min([$box_a xMax], [$box_b xMax])}]
                        set edge [expr {min([$box_a getDX], [$box_b getDX])}]
                        set region [list $low [$box_a yMax] $high [$box_b yMin]]
                    }
                    if {$gap < 0 || 2 * ($high - $low) < $edge} continue
                    if {![gap_is_clear $tiles $a $b {*}$region]} continue
                    set label [format "%s-%s %.3f um, %d cells" [$a getName] [$b getName] [um $gap] [cells_in {*}$region]]
                    if {[dict get $edges $a] eq $side_a || [dict get $edges $b] eq $side_b} {
                        lappend spines $label
                    } else {
                        lappend plain [list [um $gap] $label]
                    }
                }
            }
        }
        foreach label $spines { puts "spine $label" }
        set limit [dict get $target channel_max]
        set wide [lmap item $plain {expr {[lindex $item 0] > $limit ? $item : [continue]}}]
        foreach item $plain { puts "plain channel [lindex $item 1]" }
        set widest [expr {[llength $plain] ? [lindex [lsort -real -index 0 $plain] end 0] : 0}]
        verdict channels [expr {[llength $plain] > 0 && ![llength $wide]}] \
            [format "%d plain channels, widest %.3f um, limit %.0f um; %d spines" [llength $plain] $widest $limit [llength $spines]]
    }
}

# Register-file region of the tile
if {$block eq "hsr_tile"} {
    set units_file [file dirname $database]/1_synth.units
    set regions [$db_block getRegions]
    if {![file exists $units_file]} {
        verdict region 0 "no unit list $units_file"
    } elseif {[llength $regions] != 1} {
        verdict region 0 "[llength $regions] regions, one expected"
    } else {
        set region [lindex $regions 0]
        set boxes [$region getBoundaries]
        set region_area 0.0
        set outside_core 0
        foreach box $boxes {
            set region_area [expr {$region_area + [box_area $box]}]
            if {![inside $box $core]} { incr outside_core }
        }
        set share [expr {$region_area / [box_area $core]}]

        # Buffers that repair adds under the unit's name join no group and
        # may sit outside, so only the group's own members are held to it.
        set group [lindex [$region getGroups] 0]
        set members 0
        set others 0
        set outside 0
        foreach inst [instances_under [unit_paths $units_file hsr_sample_regs]] {
            if {[$inst getGroup] ne $group} {
                incr others
                continue
            }
            incr members
            set in 0
            foreach box $boxes { if {[inside [$inst getBBox] $box]} { set in 1 } }
            if {!$in} { incr outside }
        }
        set limit [dict get $target region_share_max]
        verdict region [expr {$share <= $limit && !$outside_core && $members && !$outside}] \
            [format "%s %.0f%% of the core, limit %.0f%%; %d register file cells in its group, %d of them outside, %d added later" \
                [$region getName] [expr {100 * $share}] [expr {100 * $limit}] $members $outside $others]
    }
}

# SLVT share, by the DEF of this database
set def [file tempfile def_name /tmp/layout_targets.def]
close $def
write_def $def_name
set failed [catch {exec python3 flow/checks/vt_share.py --max-pct $slvt_max_pct $def_name 2>@1} output]
file delete $def_name
set summary [lindex [lsearch -all -inline -regexp [split $output \n] {^(PASS|FAIL) vt_share:}] end]
if {$summary eq ""} { set summary "vt_share.py gave no verdict: [string trim $output]" }
verdict slvt [expr {!$failed && [string match "PASS vt_share:*" $summary]}] $summary

# The kit's dont-use list: no cell of it in the database. Scan flops and clock
# gates are on the list so that only scan insertion and the clock-gate wrapper
# place them, so those two patterns are left to the scan and clock checks.
# Fillers and taps are no logic.
set barred_patterns [lmap pattern $kit_dont_use {expr {$pattern in {SDF* ICG*} ? [continue] : $pattern}}]
set barred [dict create]
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set name [$master getName]
    foreach pattern $barred_patterns {
        if {[string match $pattern $name]} { dict incr barred $name; break }
    }
}
set barred_count [tcl::mathop::+ 0 {*}[dict values $barred]]
verdict "dont use" [expr {$barred_count == 0}] \
    "$barred_count cells of the kit's dont-use list ([join $barred_patterns { }])[expr {$barred_count ? ": $barred" : ""}]"

# Pin sides
#
# The tile's ports all sit on its spine edge, in the order of its pin-order
# file. The top's sit on the edges that the floorplan section of the
# specification gives: the primitive port on the notch's two inner edges,
# visibility with the core clock and reset on the bottom edge, and depth and
# APB on the left edge, both of these beside the corner quadrant. Scan, which
# the specification leaves free, sits on the left edge and, for the right
# arm's chains, on the bottom edge.
proc pin_side {box} {
    global die notch
    if {$notch ne ""} {
        if {[$box xMax] == [$notch xMin] && [$box yMin] >= [$notch yMin]} { return notch_left }
        if {[$box yMax] == [$notch yMin] && [$box xMin] >= [$notch xMin]} { return notch_bottom }
    }
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box xMax] == [$die xMax]} { return right }
    if {[$box yMax] == [$die yMax]} { return top }
    return inside
}

set rules {
    hsr_tile {
        * left
    }
    hsr_top {
        prim_* {notch_left notch_bottom}
        vis_* bottom core_clk bottom core_rst_n bottom
        depth_* left apb_* left scan_* {left bottom}
    }
}
set sides [dict create]
set misplaced {}
set positions {}
foreach bterm [$db_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set side [pin_side $box]
    dict incr sides $side
    set allowed {}
    dict for {pattern edges} [dict get $rules $block] {
        if {[string match $pattern $name]} { set allowed $edges; break }
    }
    # The corner quadrant's share of the bottom and left edges. The right
    # arm's scan ports sit under that arm's spine instead.
    set in_corner 1
    set spine_scan [expr {[string match scan_* $name] && $side eq "bottom"}]
    if {$notch ne "" && $side eq "bottom" && [$box xMax] > [$notch xMin] && !$spine_scan} { set in_corner 0 }
    if {$notch ne "" && $side eq "left" && [$box yMax] > [$notch yMin]} { set in_corner 0 }
    if {$side ni $allowed || !$in_corner} { lappend misplaced "$name on $side" }
    lappend positions [list $name [expr {-([$box yMin] + [$box yMax])}]]
}
set order_note ""
if {$block eq "hsr_tile"} {
    set expected {}
    foreach group [read_pin_order flow/hsr_tile/pin_order.txt] { lappend expected {*}$group }
    set placed [lmap item [lsort -integer -index 1 $positions] {lindex $item 0}]
    if {$placed ne $expected} { lappend misplaced "order differs from flow/hsr_tile/pin_order.txt" }
    set order_note ", order of [llength $expected] pins checked"
}
verdict "pin sides" [expr {[dict size $sides] && ![llength $misplaced]}] \
    "pins by side: $sides$order_note; [llength $misplaced] misplaced[expr {[llength $misplaced] ? ", first: [lrange $misplaced 0 4]" : ""}]"

# Verdict, or for the self-test the targets that failed as they must
set targets_run [dict keys $results]
if {$selftest} {
    set missed [lmap name $targets_run {expr {[dict get $results $name] ? $name : [continue]}}]
    if {[llength $missed]} { error "self-test: [join $missed {, }] passed on a bad database" }
    puts "layout targets self-test: all [llength $targets_run] targets failed on the bad database"
} else {
    set failed [lmap name $targets_run {expr {[dict get $results $name] ? [continue] : $name}}]
    if {[llength $failed]} { error "layout targets failed: [join $failed {, }]" }
    puts "layout targets: all [llength $targets_run] passed"
}
