# hsr_top clock trees

# scan_en bounded by the shift period in the flow from here on
source flow/hsr_top/scan_enable.tcl
bound_scan_enable

set_wire_rc -clock -layer M5

# Clock gates, one copy for every 16 registers, each beside its group
source flow/lib/clock_gates.tcl
split_clock_gates 16 ICGx4_ASAP7_75t_SL
claim_region_cells
detailed_placement

# Tiles off the tree
#
# Each tile's flops are clocked one tile insertion delay after its pin, so the
# tiles get a short branch of their own, hung on the root below.
set tile_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "hsr_tile"} continue
    set iterm [$inst findITerm core_clk]
    if {[$iterm getNet] eq "NULL"} { error "tile [$inst getName] has no clock" }
    lappend tile_clocks $iterm
    $iterm disconnect
}
if {[llength $tile_clocks] != 8} { error "[llength $tile_clocks] tile clock pins, expected 8" }

# Memories off the tree
#
# The tree builder puts memories and hardened blocks on one tree of their own,
# balanced only coarsely against the registers. The memories' clock pins are
# taken off here and put back on the register tree's leaves below.
set memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $memory_masters} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "memory [$inst getName] has no clock" }
        lappend memory_clocks $iterm [$net getName]
        $iterm disconnect
    }
}
if {[llength $memory_clocks] != 2 * 12} { error "[expr {[llength $memory_clocks] / 2}] memory clock pins, expected 12" }

# Trees
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable -repair_clock_nets

# Memories on the nearest leaf of their clock's register tree. The builder
# names the leaves that drive registers *_regs, and the others drive clock
# gates.
set db_block [ord::get_db_block]
foreach {iterm root} $memory_clocks {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaves [lmap inst [$db_block getInsts] {
        expr {[string match "clkbuf_leaf_*_${root}_regs" [$inst getName]] ? $inst : [continue]}
    }]
    if {![llength $leaves]} {
        set leaves [lmap inst [$db_block getInsts] {
            expr {[string match "clkbuf_leaf_*_$root" [$inst getName]] ? $inst : [continue]}
        }]
    }
    set best ""
    foreach inst $leaves {
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    if {$best eq ""} { error "no leaf buffer of $root for [[$iterm getInst] getName]" }
    $iterm connect [[[lindex $best 1] findITerm Y] getNet]
    puts [format "memory %s on %s, %.1f um away" [[$iterm getInst] getName] [[lindex $best 1] getName] \
        [expr {[lindex $best 0] / double([$db_block getDbUnitsPerMicron])}]]
}

# Tile branch
#
# A buffer at the root drives one buffer for each arm, and each arm buffer one
# buffer beside each of its tiles' clock pins. Repeaters then go on its long
# wires.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc clock_buffer {name master location input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $net
}
set root [$db_block findInst clkbuf_0_core_clk]
if {$root eq "NULL"} { error "no root buffer clkbuf_0_core_clk" }
set root_net [[$root findITerm A] getNet]
set tile_root [clock_buffer tile_clock_root BUFx24_ASAP7_75t_SL [$root getLocation] $root_net]
foreach {arm tiles} {upper {u_tile0 u_tile1 u_tile2 u_tile3} right {u_tile4 u_tile5 u_tile6 u_tile7}} {
    set pins [lmap iterm $tile_clocks { expr {[[$iterm getInst] getName] in $tiles ? $iterm : [continue]} }]
    set x 0
    set y 0
    foreach iterm $pins {
        lassign [pin_centre $iterm] px py
        incr x $px
        incr y $py
    }
    set arm_net [clock_buffer tile_clock_$arm BUFx24_ASAP7_75t_SL \
        [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]] $tile_root]
    foreach iterm $pins {
        set tile_net [clock_buffer tile_clock_[[$iterm getInst] getName] BUFx16f_ASAP7_75t_SL [pin_centre $iterm] $arm_net]
        $iterm connect $tile_net
    }
}
repair_clock_nets
claim_region_cells
detailed_placement
estimate_parasitics -placement

# Balance
#
# The tiles' flops are clocked one tile insertion delay after the tile pins,
# as the tile's Liberty gives it at SS. Whichever side is early gets delay
# buffers at its first buffer's input, until the tiles' flops stand within
# 20 ps of the mean arrival at the top's registers.
proc tile_insertion {} {
    global macro_libs
    set file [lsearch -inline $macro_libs(SS) *hsr_tile_SS.lib]
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
        error "$file gives no clock insertion delay"
    }
    return $value
}
proc late_arrival {pin_name} {
    set pin [get_pins $pin_name]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { error "no clock arrival at $pin_name" }
    return [sta::time_sta_ui [$path arrival]]
}
proc register_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[get_full_name [get_cells -of_objects $pin]] in {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}} continue
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} continue
        set sum [expr {$sum + [sta::time_sta_ui [$path arrival]]}]
        incr count
    }
    return [expr {$sum / $count}]
}
set ::clock_tree_built 1
read_sdc $sdc_file
set insertion [tile_insertion]
set tile_pins {}
foreach iterm $tile_clocks { lappend tile_pins [[$iterm getInst] getName]/core_clk }
for {set round 0} {$round < 40} {incr round} {
    sta::worst_slack_cmd max
    set tiles 0.0
    foreach pin $tile_pins { set tiles [expr {$tiles + [late_arrival $pin]}] }
    set tiles [expr {$tiles / [llength $tile_pins] + $insertion}]
    set registers [register_mean]
    puts [format "balance round %d: top registers %.1f ps, tile flops %.1f ps" $round $registers $tiles]
    if {abs($tiles - $registers) <= 20} break
    set name balance_$round
    if {$tiles < $registers} {
        set tile_buffer [$db_block findInst tile_clock_root]
        set net [clock_buffer $name BUFx24_ASAP7_75t_SL [$tile_buffer getLocation] [[$tile_buffer findITerm A] getNet]]
        [$tile_buffer findITerm A] disconnect
        [$tile_buffer findITerm A] connect $net
    } else {
        set loads [lmap iterm [$root_net getITerms] {
            expr {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getInst] getName] ne "tile_clock_root" ? $iterm : [continue]}
        }]
        set net [clock_buffer $name BUFx24_ASAP7_75t_SL [$root getLocation] $root_net]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
    }
    estimate_parasitics -placement
}
claim_region_cells
detailed_placement

# The top's registers are balanced against the tiles' flops through the tile
# view's insertion delay, and the top has no insertion budget of its own.
set clock_insertion_limit 1000.0
