# hsr_tile clock tree

# The platform estimates clock wires at 51 ohm/um, a blend of the lower
# layers. The tree is routed on M4 and M5, so we estimate it on M5.
set_wire_rc -clock -layer M5

# Tree. Its buffers are SLVT, because with LVT buffers alone the tree took
# 390 ps at SS against a budget of 200.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable -repair_clock_nets

# The top balances its own registers against this latency, so it must stay
# within the budget at SS.
set clock_insertion_limit 200.0
