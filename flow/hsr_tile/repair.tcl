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
# The nets that the repair did not touch keep the guides that they were
# routed on. With new guides for every net, the same repair on run 93's
# routed tile (+0.4 ps on its estimates) read -6.9 ps once routed again;
# with the old guides kept, -3.3 ps (run 95). The incremental global route
# serves no routed database here: the resizer stopped with RSZ-0074 on
# global routes read from it, and with placement estimates global routing
# stopped with GRT-0703.
set repair_rewire guides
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
# Setup margin of the routed repair, in ps, which routing again then spends.
# The repair reached +1.0 ps on run 94's routed tile, and the tile routed
# again after it read -9.4 ps (run 94). With 10 ps the repair reached +10.1
# to +10.5 ps, and routed again the lane select path read +5.0 ps (run 97),
# and the tile +0.12 ps (run 106) and -1.8 ps (run 107) at sign-off.
set repair_setup_margin 15
# Slew margin of the routed repair's electrical repair, in percent. Run 106's
# sign-off found 22 clock-gate SE pins of the register file at 337.9 ps
# against the 320 ps limit at SS, on one BUFx2 of the placement stage that
# drives 46 of them, which the repair had left alone.
set repair_slew_margin 10
# Register pins that the hold repair leaves short have the buffers that feed
# them swapped to RVT, and a pin still short gets a BUFx2 of its own, placed
# on its flop, where it has 20 ps of setup room at SS. The first scan flops'
# SI pins from scan_in are such pins. In run 101 the swaps took 2.7 and 3.0 ps
# off their shortfall for about 10 ps of setup each, which left them 13.7 and
# 15.5 ps of room and no buffer, and they ended 6.7 and 5.5 ps short at FF.
# On run 100's routed tile a BUFx2 beside one of them gave 17.7 ps of hold
# for 35.7 ps of setup, at placement estimates.
set repair_mend_hold 1
set repair_mend_setup_room 20
set repair_mend_buffer BUFx2_ASAP7_75t_R
