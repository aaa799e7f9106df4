# hsr_tile clock tree

# The platform estimates clock wires at 51 ohm/um, a blend of the lower
# layers. The tree is routed on M4 and M5, so we estimate it on M5.
set_wire_rc -clock -layer M5

# Clock gates, one copy for every 16 registers, each beside its group. With
# 32, a register-file entry's gate saw 37 fF and a slew of 100 ps.
source flow/lib/clock_gates.tcl
split_clock_gates 16 ICGx4_ASAP7_75t_SL
claim_region_cells
detailed_placement

# Tree on the port's net alone. The gates' copies drive their registers
# directly, so the gated nets get no buffers of their own. Its buffers are
# SLVT, because with LVT buffers alone the tree took 390 ps at SS against a
# budget of 200. The tree builder takes the gates' copies for macros and
# clusters them four to a leaf by default, which gave their 407 copies four
# levels of buffers and the tree 214 ps from the port's loads at SS on
# placement estimates (run 43's scan database); clusters of up to 16 within
# 50 um gave three levels and 197.5 ps, with the spread over the registers
# down from 45 to 32 ps.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable -macro_clustering_size 16 -macro_clustering_max_diameter 50 \
    -repair_clock_nets -clk_nets core_clk

# The top balances its own registers against this latency, so it must stay
# within the budget at SS.
set clock_insertion_limit 200.0
