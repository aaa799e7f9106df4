# Clock tree figures shared by the stages after the tree

# Latest arrival of the rising clock edge at any register, counted from the
# loads of the clock port, against a limit, with the skew and latency reports
# beside it. The port's own delay is the SDC's driving cell, which the top
# replaces by its own tree, so the figure starts behind it. The late arrival is
# the slow corner's, so the corner only selects the reports. Returns the
# insertion delay in ps.
proc check_clock_tree {clock corner limit file} {
    sta::worst_slack_cmd max
    set port_arrival ""
    foreach iterm [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} continue
        set arrival [sta::time_sta_ui [$path arrival]]
        set port_arrival [expr {$port_arrival eq "" ? $arrival : min($port_arrival, $arrival)}]
    }
    if {$port_arrival eq ""} { error "the loads of clock port $clock have no arrival" }

    set latest 0.0
    set earliest ""
    set sinks 0
    foreach pin [all_registers -clock_pins] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} continue
        set arrival [expr {[sta::time_sta_ui [$path arrival]] - $port_arrival}]
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
        incr sinks
    }
    if {!$sinks} { error "no register is clocked by a propagated $clock" }

    utl::redirectFileBegin $file
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -digits 1
    puts [format "arrival at the clock port loads (driving cell and port net): %.1f ps" $port_arrival]
    puts [format "late arrival from the port loads at %d register clock pins: %.1f to %.1f ps" $sinks $earliest $latest]
    utl::redirectFileEnd

    puts [format "clock %s at %s: insertion %.1f ps from the port loads (port %.1f ps), spread %.1f ps over %d sinks" \
        $clock $corner $latest $port_arrival [expr {$latest - $earliest}] $sinks]
    if {$latest > $limit} {
        puts [format "clock insertion delay %.1f ps is over the %.1f ps limit" $latest $limit]
    }
    return $latest
}

# The limit that the clock tree stage stored in the database
proc clock_insertion_limit {} {
    set property [odb::dbDoubleProperty_find [ord::get_db_block] clock_insertion_limit]
    if {$property eq "NULL"} { error "the database holds no clock insertion limit" }
    return [$property getValue]
}

# Hold margin of every repair after the tree. It covers the few picoseconds
# that flat timing at the top finds worse than the block alone.
set hold_margin 5
