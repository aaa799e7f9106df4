# Flat timing of hsr_top with its eight tiles in place, one mode and corner a session

set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set clocks $::env(FLAT_CLOCKS)
set work $::env(FLAT_WORK)
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)

set tile_names {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# Setup is judged at SS and hold at FF
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]
file mkdir $work

proc emit {args} { puts "flat: [join $args]" }
proc problem {text} { emit problem $text }

# Runs a reading command and stops the session on any warning it prints,
# because a warning while reading means a part of the design is not timed
proc strict {args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} { error "[lindex $args 0]: $message" }
    set warnings [regexp -all -inline -line {^Warning.*$} $text]
    if {[llength $warnings]} {
        error "[lindex $args 0] printed [llength $warnings] warning(s), first: [lindex $warnings 0]"
    }
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# Kit and memories
source flow/lib/kit.tcl
set lib_dir $work/lib
file mkdir $lib_dir

# The kit's clock gates carry a falling-only arc whose condition holds when
# SE is high. With scan_en held high by case analysis in shift, that
# condition disables the default arc and the gated clocks lose their rising
# edge. We drop the condition in a copy, as sign-off's timer does.
proc timer_view {lib} {
    global lib_dir
    if {![string match *_SEQ_* [file tail $lib]]} { return $lib }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} { error "[file tail $lib]: no clock gate arc to mend" }
    set copy $lib_dir/[file tail $lib]
    set handle [open $copy.[pid] w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $copy.[pid] $copy
    return $copy
}

# The kit's Liberty has output-pin timing groups (1212), and its RVT FF SIMPLE
# file splits a few arcs differently from the SS one (1111), as in the flow
suppress_msg 1212 1111
foreach lib [kit_corner_libs $corner] { strict read_liberty [timer_view $lib] }
foreach memory {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} { strict read_liberty $kit_lib_dir/$memory.lib }

# Netlists, linked flat
strict read_verilog $tile_netlist
strict read_verilog $top_netlist
strict link_design hsr_top

set found [lsort [lmap cell [get_cells -quiet -filter "ref_name == hsr_tile" *] { get_full_name $cell }]]
if {$found ne [lsort $tile_names]} {
    error "the top holds hsr_tile as {$found}, expected {$tile_names}"
}
emit figure cells [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]]

# Parasitics, each level from its own file. A tile's SPEF can name the divider
# | because its flat names hold slashes, and the reader then escapes them.
set annotated 0
proc read_parasitics {} {
    global top_spef tile_spef tile_names annotated
    if {$top_spef eq "" || $tile_spef eq ""} return
    strict read_spef $top_spef
    foreach tile $tile_names { strict read_spef -path $tile $tile_spef }
    set annotated 1
}
if {$top_spef eq ""} { problem "no parasitics for hsr_top at $corner" }
if {$tile_spef eq ""} { problem "no parasitics for hsr_tile at $corner" }

# With a built tree, the SDC measures its port budgets from the mean clock
# arrival, which wants the parasitics in place first
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
    read_parasitics
} elseif {$clocks eq "ideal"} {
    problem "clocks are ideal, as for a netlist without its clock tree"
} else {
    error "FLAT_CLOCKS is propagated or ideal, not $clocks"
}

# The top's sign-off times each tile by its Liberty, so the mean clock arrival
# behind the top's port budgets counts the top's own registers alone. We wrap
# the helper each time the SDC sources it so that the tiles' flops stay out of
# that mean here too.
proc own_registers_only {command code result operation} {
    if {[file tail [lindex $command 1]] ne "sdc.tcl" || $code != 0} return
    catch {rename ::clock_arrival::every_latency {}}
    rename ::clock_arrival::latencies ::clock_arrival::every_latency
    proc ::clock_arrival::latencies {{skip {}}} {
        set found {}
        dict for {clock pins} [every_latency $skip] {
            dict for {pin corners} $pins {
                if {![string match u_tile*/* [sta::get_full_name $pin]]} { dict set found $clock $pin $corners }
            }
        }
        return $found
    }
}
trace add execution source leave own_registers_only

# Constraints, as sign-off reads them
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
strict source constraints/hsr_top.sdc
trace remove execution source leave own_registers_only
if {$clocks eq "propagated"} {
    foreach clock [all_clocks] { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Parasitics after the SDC's loads, which a reduction made before them would miss
read_parasitics
emit figure clocks $clocks

# Annotation. A driver with nothing to drive has no wire to extract, so only
# drivers with a load count (unused port bits and memory outputs are common).
proc loaded {pin} {
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set found 0
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} { set found 1 }
    }
    $edges finish
    return $found
}

if {$annotated} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found \d+ unannotated drivers\.(.*)Found \d+ partially unannotated drivers\.(.*)$} $text -> bare partial]} {
        error "cannot read report_parasitic_annotation"
    }
    set missing {}
    foreach line [split $bare \n] {
        if {[string trim $line] eq ""} continue
        set pin [sta::find_pin [string trim $line]]
        if {$pin eq "NULL"} { error "report_parasitic_annotation names no pin: $line" }
        if {[loaded $pin]} { lappend missing "no parasitics: [string trim $line]" }
    }
    foreach line [split $partial \n] {
        if {[regexp {^ (\S+)$} $line -> name]} { lappend missing "partial parasitics: $name" }
    }
    set handle [open $work/unannotated.txt w]
    puts $handle [join $missing \n]
    close $handle
    emit figure unannotated_drivers [llength $missing]
    if {[llength $missing]} {
        problem "[llength $missing] loaded drivers have no or partial parasitics (unannotated.txt), first: [lindex $missing 0]"
    }
}

# Constrained endpoints. A finding on a pin that case analysis holds, or on a
# data pin whose clock it stops, is left out.
proc constant {pin} { expr {[sta::pin_sim_logic_value $pin] in {0 1}} }

proc idle {pin} {
    if {[constant $pin]} { return 1 }
    set stopped {}
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "setup"} { lappend stopped [constant [$edge from_pin]] }
    }
    $edges finish
    expr {[llength $stopped] && 0 ni $stopped}
}

set findings {}
foreach {kind flags} {
    no_input_delay {1 0 0 0 0 0 0}
    no_output_delay {0 1 0 0 0 0 0}
    multiple_clock {0 0 1 0 0 0 0}
    no_clock {0 0 0 1 0 0 0}
    unconstrained_endpoints {0 0 0 0 1 0 0}
    loops {0 0 0 0 0 1 0}
    generated_clocks {0 0 0 0 0 0 1}
} {
    foreach finding [sta::check_timing_cmd {*}$flags] {
        foreach name [lrange $finding 1 end] {
            if {$kind ni {loops generated_clocks}} {
                set pin [sta::find_pin $name]
                if {$pin ne "NULL" && [idle $pin]} continue
            }
            lappend findings "$kind $name"
        }
    }
}
set handle [open $work/unconstrained.txt w]
puts $handle [join $findings \n]
close $handle
emit figure unconstrained [llength $findings]
if {[llength $findings]} {
    problem "[llength $findings] unconstrained items (unconstrained.txt), first: [lindex $findings 0]"
}

# Slack
set worst [sta::worst_slack_cmd $side]
set total [sta::total_negative_slack_cmd $side]
set failing 0
foreach end [sta::find_timing_paths -path_delay $side -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1] {
    if {[$end slack] < 0} { incr failing }
}
emit figure ${check}_wns_ps [ps [expr {min($worst, 0)}]]
emit figure ${check}_tns_ps [ps $total]
emit figure ${check}_worst_ps [ps $worst]
emit figure ${check}_failing_endpoints $failing
if {$worst < 0} { problem "$check slack [ps $worst] ps at $corner in $mode, $failing endpoints failing" }

report_checks -path_delay $side -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $work/worst.rpt

# Paths across a tile's boundary, into the tile from the top or out of it
set boundary [get_pins -quiet [lmap tile $tile_names { string cat $tile /* }]]
set ends [sta::find_timing_paths -path_delay $side -through $boundary \
    -group_path_count 10000000 -endpoint_path_count 1]
emit figure crossing_endpoints [llength $ends]
if {![llength $ends]} { problem "no timed path crosses a tile boundary" }

foreach end $ends {
    set slack [$end slack]
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [$end pin]]
    foreach tile $tile_names {
        foreach {direction name} [list into $to out $from] {
            if {![string match $tile/* $name]} continue
            if {![info exists worst_end($tile,$direction)] || $slack < [$worst_end($tile,$direction) slack]} {
                set worst_end($tile,$direction) $end
            }
        }
    }
}

set ranked {}
foreach tile $tile_names {
    foreach direction {into out} {
        if {![info exists worst_end($tile,$direction)]} {
            emit crossing $tile $direction - - -
            continue
        }
        set end $worst_end($tile,$direction)
        emit crossing $tile $direction [ps [$end slack]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]
        lappend ranked [list [$end slack] $end]
    }
}

# Whole paths of those, worst first, in the format of worst.rpt
sta::redirect_file_begin $work/crossing.rpt
sta::report_path_ends [lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }]
sta::redirect_file_end

emit end
