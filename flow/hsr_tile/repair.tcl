# hsr_tile: whether the routed repair stage runs, read by it and by the final stage

# Timing and electrical repair on the routed database (5_2_eco), ahead of
# the final stage. Run 70 tried it on the old register file's strip, where
# routing every wire again nearly doubled the markers. On the column of run
# 88 the router reached no marker in five rounds, and the final stage still
# read -15.2 ps on the evict outputs and -2.0 ps of hold, which this stage
# repairs on extracted parasitics.
set routed_repair 1
set repair_global_route full
# Every wire is routed again from its guides, since with the touched nets
# alone the router stopped on a net that the repair had not touched (run 67).
set repair_rewire all
# The router's last round after the repair (the first is round 0), as in the
# routing stage
set repair_last_round 9
# Hold is repaired to the flow's 5 ps margin. At 15 ps, as at the top, 4,280
# endpoints fell within the margin on run 89's routed tile, the repair put
# 1,387 hold buffers in, and the tile routed again with them read -125.0 ps
# (from -13.0 ps), the worst an evict output register whose output took a
# hold buffer's long wire.
# Pinned, so that a rerun repeats
set repair_threads 8
