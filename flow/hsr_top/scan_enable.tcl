# hsr_top: the flow's bound on scan_en, from the clock stage on
#
# The flow's constraints leave scan_en free, so that the chains' shift paths
# get hold repair (hsr_top.sdc, "Test mode pins"). Timed as an ordinary
# core_clk input, scan_en then fails setup by up to 436.9 ps at every scan
# flop's SE pin, every clock gate's SE pin and every tile's scan_en pin after
# its tree across the die (run 51), and timing repair spends itself there.
#
# Reason for the bound: the specification's modes are func, with scan_en held
# at 0, and shift, with scan_en held at 1 and both clocks at 10 ns. scan_en
# changes only between them, at the tester's shift cycle, and sign-off holds
# it constant by case analysis in both modes, so no setup check from it exists
# there. The flow bounds it by one shift period instead, which still buffers
# its tree across the die; its hold check stays as the SDC sets it. Sign-off's
# own SDC (the same file in a named mode) carries no such bound.
#
# The placement stages run without this bound.

proc bound_scan_enable {} {
    set shift_period 10000
    set_max_delay $shift_period -from [get_ports scan_en]
}

# Every later stage sources this file before it opens its database, and reads
# its constraints through read_constraints (flow/lib/session.tcl)
if {[info procs sdc_read_constraints] eq ""} {
    rename read_constraints sdc_read_constraints
    proc read_constraints {} {
        sdc_read_constraints
        bound_scan_enable
    }
}
