# Clock tree figures at SS on a database after the tree, against the specification

# Each tile's insertion delay at SS, from the specification's timing budgets.
# It sets no skew limit, so skew is reported only.
set insertion_limit 200.0

if {![info exists ::env(BLOCK)] || $::env(BLOCK) ni {hsr_tile hsr_top}} {
    error "BLOCK must name hsr_tile or hsr_top"
}
if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) [file normalize build] }
set block $::env(BLOCK)
set database $::env(BUILD_DIR)/$block/6_final.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
set selftest [expr {[info exists ::env(CHECK_SELFTEST)] && $::env(CHECK_SELFTEST)}]
source flow/lib/kit.tcl
source flow/$block/setup.tcl

if {![file exists $database]} { error "no database $database" }
read_db $database
set db_block [ord::get_db_block]
puts "clock targets of $block on $database"

# A database before the tree has no buffers of the tree builder's naming
set tree_buffers 0
foreach inst [$db_block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} { incr tree_buffers }
}
if {!$tree_buffers} { error "$database holds no clock tree (no clkbuf_ instances)" }
puts "clock tree: $tree_buffers buffers"

# SS alone, with the block's Liberty for the top
suppress_message STA 1212
suppress_message STA 1111
foreach lib [kit_corner_libs SS] { read_liberty $lib }
if {[info exists macro_libs(SS)]} {
    foreach lib $macro_libs(SS) {
        if {![file exists $lib]} { error "no Liberty $lib" }
        read_liberty $lib
    }
}

# Self-test: every buffer of the tile's tree made BUFx2, or one tile of the
# top taken off its tree
if {$selftest} {
    if {$block eq "hsr_tile"} {
        set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
        set nets [list [[$db_block findBTerm core_clk] getNet]]
        set swapped 0
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set name [[$inst getMaster] getName]
                    if {[string match BUF* $name]} {
                        if {[$inst swapMaster $weak]} { incr swapped }
                    } elseif {![string match ICG* $name]} {
                        continue
                    }
                    foreach other [$inst getITerms] {
                        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
                    }
                }
            }
            set nets $next
        }
        puts "self-test: $swapped clock tree buffers made BUFx2"
    } else {
        [[$db_block findInst u_tile0] findITerm core_clk] disconnect
        puts "self-test: u_tile0/core_clk disconnected"
    }
}

# Constraints without the driving cells, which the top replaces by its own
# tree, so the arrivals count from the clock port itself
set handle [open $sdc_file]
set lines [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {[llength $kept] != [llength $lines] - 1} { error "$sdc_file: expected one set_driving_cell line" }
set sdc [file tempfile sdc_name /tmp/clock_targets.sdc]
puts $sdc [join $kept \n]
close $sdc
set ::clock_tree_built 1
read_sdc $sdc_name
file delete $sdc_name
source $kit_setrc
set_propagated_clock [all_clocks]

# Extracted parasitics where the stage wrote them, else placement estimates
# with the clock wires on the layer that the block's clock stage names
set spef [file rootname $database].spef
if {[info exists ::env(CHECK_SPEF)]} { set spef $::env(CHECK_SPEF) }
if {[file exists $spef]} {
    read_spef $spef
    puts "parasitics: $spef"
} else {
    set handle [open flow/$block/clock.tcl]
    set clock_stage [read $handle]
    close $handle
    if {![regexp -line {^\s*set_wire_rc\s+-clock\s+-layer\s+(\S+)} $clock_stage -> clock_layer]} {
        error "flow/$block/clock.tcl names no clock wire layer"
    }
    set_wire_rc -clock -layer $clock_layer
    estimate_parasitics -placement
    puts "parasitics: estimated from placement, clock wires on $clock_layer"
}

# Latest rising arrival of a propagated clock at a pin in ps, or empty
# without one
proc arrival {pin {clock core_clk}} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    return $latest
}

proc spread_line {label times} {
    if {![llength $times]} { return "$label: none" }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [format "%s: %d pins, %.1f to %.1f ps, spread %.1f ps" $label [llength $times] $low $high [expr {$high - $low}]]
}

# Arrivals are searched on the first timing query
sta::worst_slack_cmd max

set failures {}
set port_arrival [arrival [sta::get_port_pin [get_ports core_clk]]]
if {$port_arrival eq ""} {
    lappend failures "core_clk has no arrival at its port"
    set port_arrival 0.0
}

# Register clock pins of core_clk, macro pins aside
set registers {}
set missing 0
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set time [arrival $pin]
    if {$time eq ""} {
        incr missing
    } else {
        lappend registers [expr {$time - $port_arrival}]
    }
}
if {![llength $registers]} { lappend failures "no register is clocked by core_clk" }
if {$missing} { lappend failures "$missing register clock pins have no arrival" }
puts [spread_line "core_clk registers" $registers]

if {$block eq "hsr_tile"} {
    set insertion [expr {[llength $registers] ? [tcl::mathfunc::max {*}$registers] : 0.0}]
    if {$insertion > $insertion_limit} {
        lappend failures [format "insertion %.1f ps over the %.0f ps limit" $insertion $insertion_limit]
    }
    puts [format "insertion %.1f ps from the port, limit %.0f ps" $insertion $insertion_limit]
} else {
    # The tile's own insertion, from its Liberty
    set liberty [lsearch -inline -glob $macro_libs(SS) */hsr_tile_SS.lib]
    set tile_insertion ""
    if {$liberty ne ""} {
        set handle [open $liberty]
        set text [read $handle]
        close $handle
        set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
        if {[regexp {pin\s*\(\s*"?core_clk"?\s*\)\s*\{(.*?)\n\s*pin\s*\(} $text -> clock_pin] &&
            [regexp {timing_type\s*:\s*"?max_clock_tree_path"?\s*;[^\}]*?cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(([^)]*)\)} \
                $clock_pin -> values]} {
            set numbers [regexp -all -inline {[-0-9.eE+]+} [string map {\" " " , " " \\ " "} $values]]
            if {[llength $numbers]} { set tile_insertion [expr {$scale * [tcl::mathfunc::max {*}$numbers]}] }
        }
    }
    if {$tile_insertion eq ""} {
        lappend failures "no max_clock_tree_path on core_clk in the tile's SS Liberty"
        set tile_insertion 0.0
    } elseif {$tile_insertion > $insertion_limit} {
        lappend failures [format "the tile's Liberty gives %.1f ps of insertion, over the %.0f ps limit" \
            $tile_insertion $insertion_limit]
    }
    puts [format "tile insertion from %s: %.1f ps, limit %.0f ps" $liberty $tile_insertion $insertion_limit]

    # Memory clock pins (a register file has one for each port) and the
    # tiles' flops
    set memories {}
    set tiles {}
    foreach inst [$db_block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set is_tile [expr {[$master getName] eq "hsr_tile"}]
        set clock_pins {}
        set cell [get_cells -quiet [string map {[ \\[ ] \\]} [$inst getName]]]
        foreach pin [expr {[llength $cell] ? [get_pins -of_objects $cell] : {}}] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} { lappend clock_pins $pin }
        }
        if {!$is_tile && ![llength $clock_pins] || $is_tile && [llength $clock_pins] != 1} {
            lappend failures "[$inst getName] has [llength $clock_pins] clock pins"
            continue
        }
        foreach pin $clock_pins {
            set time [arrival $pin]
            if {$time eq ""} {
                lappend failures "[get_full_name $pin] has no arrival"
            } elseif {$is_tile} {
                lappend tiles [expr {$time - $port_arrival + $tile_insertion}]
            } else {
                lappend memories [expr {$time - $port_arrival}]
            }
        }
    }
    if {[llength $tiles] != 8} { lappend failures "[llength $tiles] tiles with a clock arrival, 8 expected" }
    if {![llength $memories]} { lappend failures "no memory clock pin with an arrival" }
    puts [spread_line "memory clock pins" $memories]
    puts [spread_line "tile flops (pin + insertion)" $tiles]
    puts [spread_line "core_clk, all sinks" [concat $registers $memories $tiles]]

    set apb {}
    foreach pin [all_registers -clock apb_clk -edge_triggered -clock_pins] {
        set time [arrival $pin apb_clk]
        if {$time ne ""} { lappend apb $time }
    }
    puts [spread_line "apb_clk registers" $apb]
}
puts [format "core_clk port arrival %.1f ps" $port_arrival]
report_clock_skew -setup -digits 1

# Verdict
foreach failure $failures { puts "FAIL clock: $failure" }
if {$selftest} {
    if {![llength $failures]} { error "self-test: the clock targets passed on a bad database" }
    puts "clock targets self-test: [llength $failures] failure(s) on the bad database, as required"
} else {
    if {[llength $failures]} { error "clock targets failed: [llength $failures]" }
    puts "clock targets: all passed"
}
