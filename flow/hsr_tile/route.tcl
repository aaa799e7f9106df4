# hsr_tile routing settings, read by the global and detailed routing stages

# Routing: the same cut on every layer. Cuts of 0.4, 0.3, 0.2 and 0.1 on M2
# to M5 (the first routed tile had filled M2 to 68% and M5 to 33%) left global
# routing still overflowed after 35 of its extra iterations, and 0.5, 0.35,
# 0.3 and 0.1 after 23, when each was stopped.
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25}
# Timing repair on the first global routes and a second global route from
# the start (mode 2): in the incremental global route, repair stopped at its
# first step with GRT-0229 (an edge usage of 65535) on run 46, as it had at
# the top with GRT-0228.
set route_repair_timing 2
# Rounds 0 to 9: on run 46's global routes the router's rounds 5 to 9 took
# the markers from 1,012 to 627, 429, 259, 203 and 124, in about 3 minutes
# each (1 h 40 min for all ten).
set route_last_round 9
# The router's thread count, pinned, so that a rerun repeats: eight, so that
# it runs beside another job of four on this machine.
set route_threads 8
