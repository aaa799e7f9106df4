# hsr_top routing settings, read by the global and detailed routing stages

# Routing: the same cut on every layer, no timing repair on the global routes
# (it stops with GRT-0228 at the top), and the router's rounds 0 to 3.
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_repair_timing 0
set route_last_round 3
