# Clock tree figures shared by the stages after the tree

# Latest arrival of the rising clock edge at any register, against a limit,
# with the skew and latency reports beside it. The late arrival is the slow
# corner's, so the corner only selects the reports.
proc check_clock_tree {clock corner limit file} {
    set latest 0.0
    set earliest ""
    set sinks 0
    foreach pin [all_registers -clock_pins] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} continue
        set arrival [sta::time_sta_ui [$path arrival]]
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
        incr sinks
    }
    if {!$sinks} { error "no register is clocked by a propagated $clock" }

    utl::redirectFileBegin $file
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -digits 1
    puts [format "late arrival at %d register clock pins: %.1f to %.1f ps" $sinks $earliest $latest]
    utl::redirectFileEnd

    puts [format "clock %s at %s: insertion %.1f ps, spread %.1f ps over %d sinks" \
        $clock $corner $latest [expr {$latest - $earliest}] $sinks]
    if {$latest > $limit} {
        error [format "clock insertion delay %.1f ps is over the %.1f ps limit" $latest $limit]
    }
}

# The limit that the clock tree stage stored in the database
proc clock_insertion_limit {} {
    set property [odb::dbDoubleProperty_find [ord::get_db_block] clock_insertion_limit]
    if {$property eq "NULL"} { error "the database holds no clock insertion limit" }
    return [$property getValue]
}
