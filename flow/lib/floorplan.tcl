# Floorplan helpers: core sizing, pins from an order file, unit regions

# Area of the standard cells in the block, in um2, physical-only cells left out
proc std_cell_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    return $area
}

# Rounds up to a multiple of step, in um
proc round_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Core width and height for a target utilisation of cells plus taps. Taps are
# counted for a checkerboard at the kit distance, with an end cap at both ends
# of every row, and the core is grown until the figure holds.
proc size_core {cell_area utilisation aspect width_step height_step} {
    global kit_tap_cell kit_tap_distance kit_row_height
    set tap [[ord::get_db] findMaster $kit_tap_cell]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]

    set area [expr {$cell_area / $utilisation}]
    while 1 {
        set height [round_up [expr {sqrt($area * $aspect)}] $height_step]
        set width [round_up [expr {$area / $height}] $width_step]
        set rows [expr {round($height / $kit_row_height)}]
        set taps [expr {$rows * (int(ceil($width / (2.0 * $kit_tap_distance))) + 2)}]
        set used [expr {($cell_area + $taps * $tap_area) / ($width * $height)}]
        if {$used <= $utilisation} break
        set area [expr {$area * 1.005}]
    }
    return [list $width $height $taps $used]
}

# Ports in the order of a pin-order file. A line names one port or bus, or
# several buses whose bits alternate (a[3:0] b[3:0] gives a[3] b[3] a[2] ...).
# Blank lines separate groups. Returns a list of groups, each a list of names.
proc read_pin_order {file} {
    set groups {}
    set group {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        set line [string trim [regsub {#.*} $line ""]]
        if {$line eq ""} {
            if {[llength $group]} { lappend groups $group; set group {} }
            continue
        }
        set columns {}
        foreach word $line {
            if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> name high low]} {
                set bits {}
                set step [expr {$high >= $low ? -1 : 1}]
                for {set i $high} {$i != $low + $step} {incr i $step} { lappend bits "$name\[$i\]" }
                lappend columns $bits
            } else {
                lappend columns [list $word]
            }
        }
        set length [llength [lindex $columns 0]]
        foreach bits $columns {
            if {[llength $bits] != $length} { error "$file: buses on one line differ in width: $line" }
        }
        for {set i 0} {$i < $length} {incr i} {
            foreach bits $columns { lappend group [lindex $bits $i] }
        }
    }
    close $handle
    if {[llength $group]} { lappend groups $group }
    return $groups
}

# Every signal port must be named exactly once
proc check_pin_order {groups} {
    set block [ord::get_db_block]
    set named {}
    foreach group $groups {
        foreach name $group {
            if {[$block findBTerm $name] eq "NULL"} { error "pin order names $name, which is not a port" }
            if {[dict exists $named $name]} { error "pin order names $name twice" }
            dict set named $name 1
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $named [$bterm getName]]} { error "pin order leaves out port [$bterm getName]" }
    }
}

# Places the groups along one die edge on the tracks of a routing layer, first
# pin at the top (left and right edges) or at the left (top and bottom edges).
# Pins are spread evenly, with a gap of spare tracks between groups.
proc place_edge_pins {groups edge layer_name {group_gap 8} {min_step 2}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set vertical [expr {$edge in {left right}}]

    set grid [$block findTrackGrid $layer]
    set tracks [expr {$vertical ? [$grid getGridY] : [$grid getGridX]}]
    set low [expr {$vertical ? [$core yMin] : [$core xMin]}]
    set high [expr {$vertical ? [$core yMax] : [$core xMax]}]
    set usable {}
    foreach track $tracks {
        if {$track >= $low && $track <= $high} { lappend usable $track }
    }
    if {$vertical} { set usable [lreverse $usable] }

    set count 0
    foreach group $groups { incr count [llength $group] }
    set gaps [expr {([llength $groups] - 1) * $group_gap}]
    set step [expr {([llength $usable] - $gaps) / $count}]
    if {$step < $min_step} {
        error "[llength $usable] tracks of $layer_name on the $edge edge can't take $count pins $min_step tracks apart"
    }
    set spare [expr {[llength $usable] - $gaps - $step * $count}]
    set index [expr {$spare / 2 + $step / 2}]

    set width [expr {[$layer getWidth] / double($dbu)}]
    set length 0.192
    set size [expr {$vertical ? [list $length $width] : [list $width $length]}]
    set edge_position [dict get [list left [$die xMin] right [$die xMax] bottom [$die yMin] top [$die yMax]] $edge]
    set inset [expr {round($length * $dbu / 2)}]
    set depth [expr {$edge in {left bottom} ? $edge_position + $inset : $edge_position - $inset}]

    foreach group $groups {
        foreach name $group {
            set along [expr {[lindex $usable $index] / double($dbu)}]
            set across [expr {$depth / double($dbu)}]
            set location [expr {$vertical ? [list $across $along] : [list $along $across]}]
            place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -placed_status
            incr index $step
        }
        incr index $group_gap
    }
    return $step
}

# Instance path prefixes of a unit, from the list that synthesis writes
proc unit_paths {units_file module} {
    set paths {}
    set handle [open $units_file]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 2 && [lindex $line 1] eq $module} { lappend paths [lindex $line 0] }
    }
    close $handle
    return $paths
}

# Instances whose names start with one of the paths
proc instances_under {paths} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach path $paths {
            if {[string equal -length [string length $path/] $path/ $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc instances_area {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# An inclusive region with its group: the members stay inside, others may enter
proc make_region {name box insts} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
    return $region
}

# The legaliser treats every region as a fence that keeps other cells out, while
# ours are inclusive. Before each legalisation, cells that global placement or
# repair put inside a region join its group, so they are legalised in place.
proc claim_region_cells {} {
    set block [ord::get_db_block]

    # Cells that repair left at a port, outside the core, first go to the
    # nearest place inside it, so that a region along the pin edge claims them
    # there. Left outside, hold buffers at the fill_data ports were legalised
    # at the register file region's far edge, 25 um from their ports (run 100).
    set core [$block getCoreArea]
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
        lassign [$inst getLocation] x y
        set box [$inst getBBox]
        set inside_x [expr {min(max($x, [$core xMin]), [$core xMax] - [$box getDX])}]
        set inside_y [expr {min(max($y, [$core yMin]), [$core yMax] - [$box getDY])}]
        if {$inside_x != $x || $inside_y != $y} {
            $inst setLocation $inside_x $inside_y
            incr moved
        }
    }
    if {$moved} { puts "$moved cells moved into the core" }

    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        set boxes [$region getBoundaries]
        set claimed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
            if {[[$inst getMaster] getType] ne "CORE"} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach boundary $boxes {
                if {$x > [$boundary xMin] && $x < [$boundary xMax] && $y > [$boundary yMin] && $y < [$boundary yMax]} {
                    $group addInst $inst
                    incr claimed
                    break
                }
            }
        }
        puts "region [$region getName]: $claimed other cells placed inside join its group"
    }
}

# Logic cells of a region that the block's region_padding names (region name
# and sites on each side) keep that much room beside them in the placement
# stage, so that their pins spread out. Flops, clock gates and fixed cells are
# left as they are. Later legalisations leave the padding out: with it, the
# hold buffers of the clock stage found no room in the region (DPL-0036).
# Returns the number of cells padded; unpad_region_logic takes the padding
# off those cells again.
proc pad_region_logic {} {
    global region_padding
    set ::padded_region_cells {}
    if {![info exists region_padding]} { return 0 }
    set block [ord::get_db_block]
    set padded 0
    dict for {name sites} $region_padding {
        set region [$block findRegion $name]
        if {$region eq "NULL"} { error "no region $name to pad" }
        # By the timer's own lookup, since get_cells reads the brackets in
        # escaped names as patterns
        set cells {}
        foreach inst [[lindex [$region getGroups] 0] getInsts] {
            if {![padded_logic $inst]} continue
            set cell [sta::find_instance [$inst getName]]
            if {$cell eq "NULL"} { error "the timer has no instance [$inst getName]" }
            lappend cells $cell
            lappend ::padded_region_cells [$inst getName]
        }
        if {[llength $cells]} {
            set_placement_padding -instances $cells -left $sites -right $sites
        }
        puts "region $name: [llength $cells] logic cells padded by $sites sites on each side"
        incr padded [llength $cells]
    }
    return $padded
}

proc unpad_region_logic {} {
    if {![info exists ::padded_region_cells]} { return 0 }
    set cells {}
    foreach name $::padded_region_cells {
        set cell [sta::find_instance $name]
        if {$cell ne "NULL"} { lappend cells $cell }
    }
    if {[llength $cells]} {
        set_placement_padding -instances $cells -left 0 -right 0
    }
    puts "padding taken off [llength $cells] of [llength $::padded_region_cells] padded cells"
    return [llength $cells]
}

proc padded_logic {inst} {
    if {[$inst isFixed]} { return 0 }
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} { return 0 }
    return [expr {![string match ICG* [$master getName]]}]
}

# Area of the cells with the padding that pad_region_logic would give them
proc padded_area {insts sites} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set site_width [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set site_width [$site_width getWidth]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set width [$master getWidth]
        if {[padded_logic $inst]} { incr width [expr {2 * $sites * $site_width}] }
        set area [expr {$area + double($width) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# The registers at ports whose names match the patterns, with the buffers and
# inverters between them and the pins
proc port_registers {patterns} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set match 1 } }
        if {!$match || [$bterm getNet] eq "NULL"} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isSequential]} {
                        dict set found [$inst getName] $inst
                    } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                        dict set found [$inst getName] $inst
                        foreach other [$inst getITerms] {
                            set far [expr {$input ? [$other isOutputSignal] : [$other isInputSignal]}]
                            if {$far && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [dict values $found]
}
