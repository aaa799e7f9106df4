# hsr_tile: whether the routed repair stage runs, read by it and by the final stage

# Timing and electrical repair on the routed database (5_2_eco), ahead of
# the final stage. Off for now: its router runs its rounds from round 0 again
# over the whole routed tile (detailed_route cannot start at a later round),
# where the routing stage's five rounds took 1 h 45 min on run 43, and run
# 43's repair stage was stopped before it ended. The tile goes to the final
# stage from the routing stage.
set routed_repair 0
# The router's last round after the repair (the first is round 0), as in the
# routing stage. On the first pass the routing stage's rounds 0 to 3 left
# 28,548, 11,128, 10,233 and 1,768 markers on the tile.
set repair_last_round 4
# The changed nets' global routes come from a global route after the repair,
# since timing repair in the incremental global route stopped with GRT-0229
# in the global routing stage of run 46.
set repair_global_route full
