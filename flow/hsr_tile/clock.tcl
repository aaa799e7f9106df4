# hsr_tile clock tree

# The platform estimates clock wires at 51 ohm/um, a blend of the lower
# layers. The tree is routed on M4 and M5, so we estimate it on M5.
set_wire_rc -clock -layer M5

# Clock gates, one copy for every 16 registers, each beside its group. With
# 32, a register-file entry's gate saw 37 fF and a slew of 100 ps. The copies
# are ICGx5: an ICGx4 copy took 74.8 ps to drive its 16 registers on run 52's
# global routes, an ICGx5 41.3 ps on run 54's (run record Tile clock tree:
# where the routed insertion goes).
source flow/lib/clock_gates.tcl
split_clock_gates 16 ICGx5_ASAP7_75t_SL
claim_region_cells
detailed_placement

# Tree on the port's net alone. The gates' copies drive their registers
# directly, so the gated nets get no buffers of their own. Its buffers are
# SLVT, because with LVT buffers alone the tree took 390 ps at SS against a
# budget of 200. The tree builder takes the gates' copies for macros; they are
# clustered up to 8 within 25 um, so that a leaf buffer drives about 20 fF.
#
# The builder's H-tree stops dividing once a region holds no more clusters
# than the design's fanout limit allows (15 by default), which on run 52 left
# two levels above the leaves and hung 11 to 17 leaf buffers across a quarter
# to half of the core on each branch buffer; those M4 and M5 nets made the
# routed insertion 258.2 ps. A fanout limit of 6 while the tree is built gives
# four levels, each buffer driving four to eight loads, and the limit is
# lifted again at once, since in force through the stage's repairs it added
# some 7,500 buffers on data nets (run 59). Every tree buffer, the root too,
# is a BUFx12f, about 8 ps faster than a BUFx24 at these loads. On run 52's
# scan database these settings read 174.3 ps at the clock stage and 196.9 ps
# on the global routes, against 200.5 and 265.3 ps (run 65 of the same record).
repair_clock_inverters
set_max_fanout 6 [current_design]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable -macro_clustering_size 8 -macro_clustering_max_diameter 25 \
    -repair_clock_nets -clk_nets core_clk
set_max_fanout 100000 [current_design]

# The top balances its own registers against this latency, so it must stay
# within the budget at SS.
set clock_insertion_limit 200.0
