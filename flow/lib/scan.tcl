# Scan insertion on the placed database: scan flops and chains stitched by location
#
# Every plain flop becomes the scan flop of the same drive and flavour under its
# own name. The flops are grouped by clock, each clock's flops are split by
# height into one chain per scan_in bit of that clock, and each chain is
# stitched row by row in a serpentine. The scan flops have only QN, so every
# hop inverts the data.

proc scan_twin {master} {
    if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} { return NULL }
    return [[ord::get_db] findMaster SDFH${drive}_$flavour]
}

# The net behind a port's buffer, or the port's own net where it has none
proc port_inner_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {^BUF} [[$buffer getMaster] getName]]} { return [[$buffer findITerm Y] getNet] }
    }
    return $net
}

# The clock port behind each flop, by name, through buffers, inverters and
# clock gates
proc flop_clocks {} {
    set block [ord::get_db_block]
    set clocks [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
        set port [$bterm getName]
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[regexp {^ICG} $master]} {
                    if {$pin eq "CLK"} { lappend nets [[$inst findITerm GCLK] getNet] }
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    lappend nets [[$inst findITerm Y] getNet]
                } elseif {$pin eq "CLK" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                    if {[dict exists $clocks [$inst getName]]} {
                        error "flop [$inst getName] is clocked from [dict get $clocks [$inst getName]] and $port"
                    }
                    dict set clocks [$inst getName] $port
                }
            }
        }
    }
    return $clocks
}

# The two flops of a synchroniser instance, first stage first, found from the
# net of its first stage through buffers and inverters
proc synchroniser_flops {instance} {
    set net [[ord::get_db_block] findNet $instance.stage1]
    if {$net eq "NULL"} { error "synchroniser $instance has no net $instance.stage1" }

    set first {}
    set driver_net $net
    while {![llength $first]} {
        set driver NULL
        foreach iterm [$driver_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { error "$instance.stage1 has no flop behind it" }
        set master [$driver getMaster]
        if {[$master isSequential]} {
            set first [$driver getName]
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            set driver_net [[$driver findITerm A] getNet]
        } else {
            error "$instance.stage1 is driven by [$driver getName] ([$master getName])"
        }
    }

    set second {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
                lappend second [$inst getName]
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $second] != 1} { error "$instance.stage1 reaches [llength $second] flops" }
    return [list $first [lindex $second 0]]
}

# A new instance of the master in place of the old one, with its name, place,
# region group and connections. It keeps the placement status too, so that a
# register the floorplan fixed stays where it was put.
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    if {$group ne "NULL"} { $group addInst $inst }
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    return $inst
}

# Flops in serpentine order, rows from the top or the bottom, the first row
# walked from the left. A band of several rows is walked as one row where the
# flops are sparse.
proc serpentine {flops downward {band 1}} {
    set rows [dict create]
    foreach inst $flops {
        lassign [$inst getLocation] x y
        dict lappend rows [expr {$y / $band}] [list $x $inst]
    }
    set order {}
    set leftward 0
    foreach y [lsort -integer {*}[expr {$downward ? "-decreasing" : ""}] [dict keys $rows]] {
        set row [lsort -integer -index 0 {*}[expr {$leftward ? "-decreasing" : ""}] [dict get $rows $y]]
        foreach item $row { lappend order [lindex $item 1] }
        set leftward [expr {!$leftward}]
    }
    return $order
}

# Pins split at the median of their longer side until each group has at most
# fanout pins
proc split_pins {pins fanout} {
    if {[llength $pins] <= $fanout} { return [list $pins] }
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $fanout] [split_pins [lrange $sorted $half end] $fanout]]
}

# A buffer tree by location from the net to the input pins, each buffer at the
# centre of the pins it drives
proc buffer_tree {root iterms fanout master prefix} {
    set block [ord::get_db_block]
    set pins [lmap iterm $iterms { concat $iterm [[$iterm getInst] getLocation] }]
    set level 0
    while {[llength $pins] > $fanout} {
        set next {}
        set index 0
        foreach group [split_pins $pins $fanout] {
            set buffer [odb::dbInst_create $block $master ${prefix}_buffer_${level}_$index]
            set net [odb::dbNet_create $block ${prefix}_${level}_$index]
            [$buffer findITerm Y] connect $net
            set x 0
            set y 0
            foreach pin $group {
                lassign $pin iterm pin_x pin_y
                $iterm disconnect
                $iterm connect $net
                incr x $pin_x
                incr y $pin_y
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
        }
        set pins $next
        incr level
    }
    foreach pin $pins {
        [lindex $pin 0] disconnect
        [lindex $pin 0] connect $root
    }
    return $level
}

# Swaps the flops, stitches the chains and returns them, each a list of its
# scan bit, its clock and its flops from scan_in to scan_out. The plan pairs each
# clock with its scan bits, and an empty plan gives every scan_in bit to the
# block's one clock. The flops named in skipped stay as they are. Within a
# clock, the chain with the lower scan pin takes the lower flops. A band height
# in um walks that many rows at a time, and 0 walks single rows.
proc insert_scan {plan skipped {band 0}} {
    global kit_port_buffer
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Scan flops by clock
    set clocks [flop_clocks]
    set by_clock [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [regexp {^ICG} [$master getName]]} continue
        if {[$inst getName] in $skipped} continue
        set twin [scan_twin $master]
        if {$twin eq "NULL"} { error "flop [$inst getName] ([$master getName]) has no scan twin" }
        if {![dict exists $clocks [$inst getName]]} { error "flop [$inst getName] has no clock port" }
        dict lappend by_clock [dict get $clocks [$inst getName]] [replace_master $inst $twin]
    }

    # Chain plan
    if {![llength $plan]} {
        if {[dict size $by_clock] != 1} { error "flops on clocks [dict keys $by_clock] need a chain plan" }
        set bits {}
        foreach bterm [$block getBTerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} { lappend bits $bit }
        }
        set plan [list [lindex [dict keys $by_clock] 0] [lsort -integer $bits]]
    }
    foreach clock [dict keys $by_clock] {
        if {![dict exists $plan $clock]} { error "the chain plan has no chain for the flops of $clock" }
    }

    # Chains by height. Each runs out from the row nearest its pins and comes
    # back along a strip at the pin edge, so that both of its ends are near the
    # pins and the scan output is not a long wire in the functional timing.
    set core [$block getCoreArea]
    set strip_edge [expr {[$core xMin] + 10 * [$block getDbUnitsPerMicron]}]
    set band [expr {max(1, round($band * [$block getDbUnitsPerMicron]))}]
    set chains [dict create]
    foreach {clock bits} $plan {
        set flops [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : {}}]
        set chain_count [llength $bits]
        if {[llength $flops] < $chain_count} { error "[llength $flops] flops of $clock for $chain_count chains" }
        set pins {}
        foreach chain $bits {
            set box [[lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0] getBBox]
            lappend pins [list $chain [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set by_height [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 1] }]]
        set first 0
        set index 0
        foreach pin [lsort -integer -index 1 $pins] {
            lassign $pin chain pin_y
            set last [expr {($index + 1) * [llength $flops] / $chain_count}]
            set middle [lindex [lindex $by_height [expr {($first + $last) / 2}]] 1]
            set downward [expr {$pin_y > $middle}]
            set strip {}
            set rest {}
            foreach item [lrange $by_height $first [expr {$last - 1}]] {
                set inst [lindex $item 0]
                if {[lindex [$inst getLocation] 0] < $strip_edge} { lappend strip $inst } else { lappend rest $inst }
            }
            dict set chains $chain [list $clock [concat [serpentine $rest $downward $band] \
                [serpentine $strip [expr {!$downward}] $band]]]
            set first $last
            incr index
        }
    }

    # Scan inputs through a port buffer, scan outputs in place of the tie
    set enable_pins {}
    set buffer_master [$db findMaster [lindex $kit_port_buffer 0]]
    set result {}
    foreach chain [lsort -integer [dict keys $chains]] {
        lassign [dict get $chains $chain] clock flops
        lappend result [list $chain $clock $flops]
        set bterm [$block findBTerm scan_in\[$chain\]]
        if {[$bterm getNet] eq "NULL"} { $bterm connect [odb::dbNet_create $block scan_in\[$chain\]] }
        if {[llength [[$bterm getNet] getITerms]]} { error "scan_in\[$chain\] already has loads" }
        set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer$chain]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        $buffer setLocation [$core xMin] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [$bterm getNet]
        set net [odb::dbNet_create $block scan_chain_in$chain]
        [$buffer findITerm Y] connect $net

        foreach inst $flops {
            lappend enable_pins [$inst findITerm SE]
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [$inst getName]_scan]
                [$inst findITerm QN] connect $net
            }
        }

        set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
        set driver NULL
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            error "scan_out\[$chain\] has no port buffer"
        }
        set tie_net [[$driver findITerm A] getNet]
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $net
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            if {![regexp {^TIE} [[$tie getMaster] getName]]} { error "scan_out\[$chain\] was driven by [$tie getName]" }
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }

    # Scan enable tree, in place of the chain of buffers that repair_design
    # would string along the net
    set levels [buffer_tree [port_inner_net scan_en] $enable_pins 32 [$db findMaster BUFx4f_ASAP7_75t_L] scan_enable]
    puts "scan enable: [llength $enable_pins] pins under $levels levels of buffers"
    return $result
}

# Chain lengths, clocks and members, one flop a line, and the flops left off
# the chains, for the shift simulation
proc write_chains {chains skipped file} {
    set handle [open $file w]
    foreach chain $chains {
        lassign $chain bit clock flops
        puts $handle "chain $bit scan_in\[$bit\] scan_out\[$bit\] [llength $flops] $clock"
        foreach inst $flops { puts $handle "  [$inst getName]" }
    }
    foreach name $skipped { puts $handle "unscanned $name" }
    close $handle
}
