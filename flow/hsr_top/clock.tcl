# hsr_top clock trees

# scan_en bounded by the shift period in the flow from here on
source flow/hsr_top/scan_enable.tcl
bound_scan_enable

set_wire_rc -clock -layer M5

# Clock gates, one copy for every 16 registers, each beside its group
source flow/lib/clock_gates.tcl
split_clock_gates 16 ICGx4_ASAP7_75t_SL

# Copies whose registers lie on both sides of a macro
#
# The split by location knows no macros. On run 84 two copies in the hub
# clocked registers on both sides of a primary memory, their leaf buffers
# stood on one side, and the leaf nets went round the memory's end on M2 and
# M3 (119 um of wire for 39 um of spread). Their 22 registers read up to
# 123.8 ps of clock slew at TT against sign-off's 60 ps. Each such group is
# split at the macro, and the far side gets a copy of its own. On run 84's
# scan database this added ten copies, and on the global routes after it no
# register clock pin was over 60 ps at TT, where run 84 had 23 up to 149.1
# ps (run record Top clock stage: clock gates at the memories).
proc straddled_macro {pins} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set left 0
        set right 0
        set below 0
        set above 0
        foreach pin $pins {
            lassign $pin iterm x y
            set beside [expr {$y >= [$box yMin] && $y <= [$box yMax]}]
            set over [expr {$x >= [$box xMin] && $x <= [$box xMax]}]
            if {$beside && $x < [$box xMin]} { incr left }
            if {$beside && $x > [$box xMax]} { incr right }
            if {$over && $y < [$box yMin]} { incr below }
            if {$over && $y > [$box yMax]} { incr above }
        }
        if {$left && $right} { return [list $inst x [expr {([$box xMin] + [$box xMax]) / 2}]] }
        if {$below && $above} { return [list $inst y [expr {([$box yMin] + [$box yMax]) / 2}]] }
    }
    return {}
}
proc gate_pins {gate} {
    set pins {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $gate} continue
        lappend pins [list $iterm {*}[[$iterm getInst] getLocation]]
    }
    return $pins
}
proc pins_centre {pins} {
    set x 0
    set y 0
    foreach pin $pins {
        incr x [lindex $pin 1]
        incr y [lindex $pin 2]
    }
    return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}
set db_block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set work [lmap inst [$db_block getInsts] { expr {[$inst getMaster] eq $gate_master ? $inst : [continue]} }]
set sides 0
while {[llength $work]} {
    set work [lassign $work gate]
    set pins [gate_pins $gate]
    set macro [straddled_macro $pins]
    if {![llength $macro]} continue
    lassign $macro inst axis middle
    set index [expr {$axis eq "x" ? 1 : 2}]
    set near {}
    set far {}
    foreach pin $pins {
        if {[lindex $pin $index] < $middle} { lappend near $pin } else { lappend far $pin }
    }
    set copy [odb::dbInst_create $db_block $gate_master [$gate getName]_side$sides]
    foreach term {CLK ENA SE} { [$copy findITerm $term] connect [[$gate findITerm $term] getNet] }
    set net [odb::dbNet_create $db_block [[[$gate findITerm GCLK] getNet] getName]_side$sides]
    [$copy findITerm GCLK] connect $net
    foreach pin $far {
        [lindex $pin 0] disconnect
        [lindex $pin 0] connect $net
    }
    if {[$gate getGroup] ne "NULL"} { [$gate getGroup] addInst $copy }
    $gate setLocation {*}[pins_centre $near]
    $copy setLocation {*}[pins_centre $far]
    $copy setPlacementStatus PLACED
    puts [format "clock gate %s: %d registers on one side of %s, %d on the other" \
        [$gate getName] [llength $near] [$inst getName] [llength $far]]
    lappend work $gate $copy
    incr sides
}
puts "clock gates: $sides copies added at macros"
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

# Memories beside the nearest leaf of their clock's register tree, each clock
# pin on a buffer of its own that the leaf's input net drives. The builder
# names the leaves that drive registers *_regs, and the others drive clock
# gates. Hung on the leaf's own net, as up to run 69, a memory up to 34 um away
# slowed the leaf's other clock pins: two registers on the leaf of the primary
# memories read 93 and 107 ps of slew at the clock stage (scratch trial on run
# 69's scan database), against sign-off's 60 ps at TT; on their own buffers
# the worst clock pin read 30.8 ps there, and the setup slack at the end of
# the clock stage went from -7.4 to -3.8 ps.
set db_block [ord::get_db_block]
set memory_buffer 0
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
    set leaf [lindex $best 1]
    set buffer [odb::dbInst_create $db_block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] memory_clock_$memory_buffer]
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    set net [odb::dbNet_create $db_block memory_clock_${memory_buffer}_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr memory_buffer
    puts [format "memory %s on a buffer from the input of %s, %.1f um away" [[$iterm getInst] getName] [$leaf getName] \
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

# Port registers
#
# Sign-off holds the registers on port paths within 5% of the period (44.4 ps)
# of the mean clock arrival. The tree's leaves along the die's edges hang on
# long wires from their last branch buffer: on run 69 the vis_data registers
# along the bottom edge came up to 61 ps after the mean, 102 ps after their
# branch buffer 137 um away (run record Top: whole sign-off run). Moving such
# leaves up their branch did not help, since the long wire stayed (a scratch
# trial on run 69's scan database). Here each group of late leaves under one
# branch buffer gets a branch of its own from the register tree's root, which
# is then delayed until its port registers stand near the mean. In a scratch
# trial on run 69's scan database this took the port registers from 70.1 ps
# after the mean to within 22.0 ps after and 30.8 ps before it, on the clock
# stage's placement estimates.
proc port_register_clock_pins {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] in {scan_en scan_mode}} continue
        lappend inputs $port
    }
    set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    set names {}
    foreach cell $cells { dict set names [get_full_name $cell] 1 }
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[dict exists $names [get_full_name [get_cells -of_objects $pin]]]} { lappend pins $pin }
    }
    return $pins
}
proc pin_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { return "" }
    return [sta::time_sta_ui [$path arrival]]
}
proc iterm_of {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        # The database keeps bus brackets in names escaped
        set inst [[ord::get_db_block] findInst [string map {\[ \\[ \] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} { error "no instance for $name" }
    return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}
set port_pins [port_register_clock_pins]
puts "[llength $port_pins] port register clock pins"

# Leaves that clock a port register more than the window after the mean, by
# their branch buffer
proc late_port_leaves {port_pins mean window} {
    set groups {}
    foreach pin $port_pins {
        set arrival [pin_arrival $pin]
        if {$arrival eq "" || $arrival <= $mean + $window} continue
        set leaf [driver_of [[iterm_of $pin] getNet]]
        if {$leaf eq "NULL" || ![string match clkbuf_leaf_* [$leaf getName]]} continue
        set parent [driver_of [[$leaf findITerm A] getNet]]
        if {$parent eq "NULL"} continue
        if {![dict exists $groups [$parent getName]] || $leaf ni [dict get $groups [$parent getName]]} {
            dict lappend groups [$parent getName] $leaf
        }
    }
    return $groups
}
# Earliest and latest arrival at the port registers under some leaves
proc port_range {port_pins leaves} {
    set low ""
    set high ""
    foreach pin $port_pins {
        set leaf [driver_of [[iterm_of $pin] getNet]]
        if {$leaf ni $leaves} continue
        set arrival [pin_arrival $pin]
        if {$arrival eq ""} continue
        set low [expr {$low eq "" ? $arrival : min($low, $arrival)}]
        set high [expr {$high eq "" ? $arrival : max($high, $arrival)}]
    }
    return [list $low $high]
}

# Each group of late leaves gets a branch of its own from the register tree's
# root: a buffer there, and one at the leaves' centre that drives them. The
# branch is then delayed a buffer at a time, as the tiles' branch is above,
# for as long as its port registers stay within the window of the mean.
set port_window 30.0
sta::worst_slack_cmd max
set mean [register_mean]
set groups [late_port_leaves $port_pins $mean $port_window]
puts [format "port registers: mean %.1f ps, %d groups of late leaves" $mean [dict size $groups]]
set register_root [$db_block findInst clkbuf_0_core_clk_regs]
if {$register_root eq "NULL"} { error "no register tree root clkbuf_0_core_clk_regs" }
set register_root_net [[$register_root findITerm Y] getNet]
set branch 0
dict for {parent leaves} $groups {
    lassign [port_range $port_pins $leaves] low high
    set x 0
    set y 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] lx ly
        incr x $lx
        incr y $ly
    }
    set centre [list [expr {$x / [llength $leaves]}] [expr {$y / [llength $leaves]}]]
    set head_net [clock_buffer port_branch_${branch}_head BUFx24_ASAP7_75t_SL [$register_root getLocation] $register_root_net]
    set leaf_net [clock_buffer port_branch_${branch} BUFx24_ASAP7_75t_SL $centre $head_net]
    foreach leaf $leaves {
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $leaf_net
    }
    estimate_parasitics -placement
    repair_clock_nets
    estimate_parasitics -placement
    set head [$db_block findInst port_branch_${branch}_head]
    for {set delay 0} {$delay < 12} {incr delay} {
        sta::worst_slack_cmd max
        set mean [register_mean]
        lassign [port_range $port_pins $leaves] new_low new_high
        puts [format "port branch %d (%d leaves under %s, %.1f to %.1f ps): %.1f to %.1f ps against a mean of %.1f ps" \
            $branch [llength $leaves] $parent $low $high $new_low $new_high $mean]
        if {$new_high + 23.0 > $mean + $port_window || $new_low >= $mean - 10.0} break
        set net [clock_buffer port_branch_${branch}_delay_$delay BUFx24_ASAP7_75t_SL [$head getLocation] \
            [[$head findITerm A] getNet]]
        [$head findITerm A] disconnect
        [$head findITerm A] connect $net
        estimate_parasitics -placement
    }
    incr branch
}
claim_region_cells
detailed_placement
estimate_parasitics -placement

# The tiles' reset on a tree of its own
#
# The core reset's synchroniser stands on the die's left side (at 73, 178
# um on run 84), and its net also reaches the hub's and the store's
# registers, so the repair's buffer tree once carried the tiles' core_rst_n
# pins through the hub's branches (run 79, -80.7 ps into u_tile7). A net of
# their own (run 81) ended that, but the repair then hung the pins on its
# long-wire buffers, because a tile pin has no slew limit in the tile's
# Liberty. On run 84 one BUFx24 drove the four right-arm pins, u_tile7's pin
# saw 552.5 ps of slew at SS, and flat timing found the path into u_tile7's
# rst_n register 60.3 ps short, where the tile's scalar setup on the pin
# gave +44.7 ps.
#
# A buffer beside the reset's last gate now drives one buffer for each arm,
# placed at the centre of its four pins in the spine, and each arm buffer
# drives a buffer beside every tile pin. The pin buffers and their nets are
# dont_touch, so that no later repair takes them out or hangs a pin on a
# long wire again. The electrical repair below buffers the long wires to the
# arms. On run 84's scan database every tile pin then saw 15 to 17 ps of
# slew at SS after the clock stage and 17 to 19 ps at global routing (run
# record Top clock stage: the tiles' reset on a buffered tree). This is not
# a clock matter; it stands here, the top's own hook nearest before that
# repair, so that a change to it rebuilds the top from the clock stage on.
proc reset_root {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { error "no driver for [$net getName]" }
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master]} { return [list $driver $net] }
        set net [[$driver findITerm A] getNet]
    }
}
proc reset_buffer {name master location input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm Y] connect $net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $net
}
set tile_resets {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ne "hsr_tile"} continue
    lappend tile_resets [$inst findITerm core_rst_n]
}
lassign [reset_root [lindex $tile_resets 0]] reset_driver reset_net
puts "tile resets from [$reset_driver getName] on [$reset_net getName]"
foreach iterm $tile_resets { $iterm disconnect }
set tile_reset [reset_buffer tile_reset_root BUFx16f_ASAP7_75t_SL [$reset_driver getLocation] $reset_net]
foreach {arm tiles} {upper {u_tile0 u_tile1 u_tile2 u_tile3} right {u_tile4 u_tile5 u_tile6 u_tile7}} {
    set pins [lmap iterm $tile_resets { expr {[[$iterm getInst] getName] in $tiles ? $iterm : [continue]} }]
    set x 0
    set y 0
    foreach iterm $pins {
        lassign [pin_centre $iterm] px py
        incr x $px
        incr y $py
    }
    set arm_net [reset_buffer tile_reset_$arm BUFx12f_ASAP7_75t_R \
        [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]] $tile_reset]
    foreach iterm $pins {
        set name tile_reset_[[$iterm getInst] getName]
        set pin_net [reset_buffer $name BUFx4f_ASAP7_75t_R [pin_centre $iterm] $arm_net]
        $iterm connect $pin_net

        # global_connect skips a dont_touch cell (ODB-0383), so its supplies
        # are joined here
        set buffer [$db_block findInst $name]
        foreach supply {VDD VSS} { [$buffer findITerm $supply] connect [$db_block findNet $supply] }
        $buffer setDoNotTouch 1
        $pin_net setDoNotTouch 1
    }
}
claim_region_cells
detailed_placement
estimate_parasitics -placement
