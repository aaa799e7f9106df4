# hsr_top routing settings, read by the global and detailed routing stages

# Routing: the same cut on every layer, and the router's rounds 0 to 3.
# Timing repair in the incremental global route stopped with GRT-0228 at the
# top (run 42), so the top repairs on its first global routes and is then
# routed again from the start (mode 2). On run 43's tile clock-stage database
# that mode took setup from -403.1 to -80.6 ps; on the routed tile's views the
# second route took hold from -23.0 to -69.6 ps (run 51), so the top repairs
# again on its second global routes and routes a third time (mode 3).
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_repair_timing 3
set route_last_round 3

# The router's thread count, pinned: run 42 routed the top on eight, and a
# first round on four took 64 minutes. Eleven leave four of the machine's 15
# cores to a tile run beside it.
set route_threads 11

# scan_en bounded by the shift period in the flow from the clock stage on
source flow/hsr_top/scan_enable.tcl
