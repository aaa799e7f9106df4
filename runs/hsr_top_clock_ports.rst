Top clock stage: port registers and memory clock pins
=====================================================

Run 69's sign-off found two misses in the top's clocks (run record "Top:
whole sign-off run"): 93 of 786 port registers more than 44.4 ps (5% of the
period) from the mean clock arrival, up to 61.0 ps after it at
u_vis/vis_data[113]_reg, and clock-pin slew at TT up to 92.0 ps against 60
ps on 13 pins. Runs 76 to 78 and 81 tried changes to the top's clock stage
(flow/hsr_top/clock.tcl) on run 69's scan database, and run 81 on run 79's,
in a scratch build folder, each through the whole clock stage (flow/lib/4_cts.tcl, about 12
minutes). Two earlier starts stopped on errors of the new script (an
instance name with escaped brackets, and EST-0104 from repair_clock_nets
after nets had been reconnected without a new estimate) and are not
counted as runs.

Where the late port registers are
---------------------------------

An STA script over run 69's final database with its extracted parasitics
listed every register's clock arrival at SS and the registers on port paths
(get_fanout from the inputs, clocks, scan_en and scan_mode aside, and
get_fanin to the outputs): 787 of them, 122 more than 44.4 ps after the mean
of the top's registers, none more than 23.3 ps before it. The late ones sit
on eight leaves along the die's bottom edge (x 64 to 149 um, y 1 to 5 um),
where the vis_data registers stand by their pins, and on a few leaves by
the upper spine. Each leaf's branch, for leaf 313::

    clkbuf_leaf_313_core_clk_regs   out 560.5 ps at 145,2   fanout 17
    clkbuf_5_5__f_core_clk_regs     out 458.6 ps at 75,69   fanout 10
    clkbuf_4_2_0_core_clk_regs      out 424.5 ps at 69,102  fanout 2
    clkbuf_3_1_0_core_clk_regs      out 393.4 ps at 65,133  fanout 2

The last branch buffer drives ten leaves strung along the edge, 137 um of
wire away in leaf 313's case, and the leaf stage alone takes 102 ps. On the
clock stage's own placement estimates (set_wire_rc -clock -layer M5) the
same registers read 70.1 ps after the mean, with 122 over the window, so the
clock stage sees the miss that sign-off reports.

Run 76: leaves moved up their branch
------------------------------------

Each leaf with a late port register was moved to the branch buffer above
whose arrival, plus the leaf's own stage and 0.25 ps for each extra micron
of wire, came nearest the mean. repair_clock_nets then put a repeater on the
long wire that this made, and the leaves came back late::

    port round 0: mean 536.9 ps, latest port register 77.7 ps after it, 21 late leaves
    port round 1: mean 537.4 ps, latest port register 71.7 ps after it, 16 late leaves
    port round 2: mean 537.6 ps, latest port register 73.4 ps after it, 20 late leaves
    summary stage 4_cts wns_ps -12.3 tns_ps -76.1 setup_slack_ps -12.3 hold_slack_ps -3.2 cells 58301

The same STA script on its database found the port registers up to 66.1 ps
after the mean, 166 of them over the window. Not taken.

Run 77: a branch of their own
-----------------------------

Each group of late leaves under one branch buffer gets a branch of its own:
a buffer beside the register tree's root (clkbuf_0_core_clk_regs), one at
the leaves' centre that drives them, repeaters from repair_clock_nets, and
then a BUFx24 at the branch's head at a time until its port registers stand
near the mean (each adds about 22 ps)::

    port registers: mean 536.9 ps, 3 groups of late leaves
    port branch 0 (8 leaves under clkbuf_5_5__f_core_clk_regs, 596.3 to 614.6 ps): 468.7 to 476.3 ps against a mean of 535.9 ps
    ...
    port branch 0 (8 leaves under clkbuf_5_5__f_core_clk_regs, 596.3 to 614.6 ps): 534.4 to 542.0 ps against a mean of 536.9 ps
    port branch 1 (4 leaves under clkbuf_5_20__f_core_clk_regs, 568.4 to 571.9 ps): 543.1 to 544.8 ps against a mean of 537.6 ps
    port branch 2 (3 leaves under clkbuf_5_4__f_core_clk_regs, 575.3 to 576.8 ps): 528.1 to 529.1 ps against a mean of 537.9 ps
    summary stage 4_cts wns_ps -7.4 tns_ps -33.1 setup_slack_ps -7.4 hold_slack_ps -3.2 cells 57366

The STA script on the stage's database: port registers from 30.8 ps before
the mean to 22.0 ps after it, none over the window (run 69's clock stage:
-30.1 to +70.1 ps, 122 over). Commit 5589139 put this into the flow.

Run 78: memories on buffers of their own
----------------------------------------

The memories' clock pins hang on the nearest leaf of the register tree
after the tree is built. The clock-pin slews at SS in run 77's database
(placement estimates) showed what that costs the leaf's other pins::

    u_hub/u_dispatch.bus_pair_valid[1]_reg/CLK 107.3 ps clkbuf_leaf_188_core_clk_regs/Y
    u_hub/u_dispatch.bus_pair_valid[2]_reg/CLK  93.1 ps clkbuf_leaf_188_core_clk_regs/Y
    u_hub/u_prim_in.u_prim_ram0.u_macro/clk     79.0 ps clkbuf_leaf_188_core_clk_regs/Y

Leaf 188 drove both primary memories, 21 and 25 um away, beside its
registers. In run 78 each memory clock pin gets a BUFx16f of its own, driven
from the nearest leaf's input net and placed at the pin (legalised beside
the memory)::

    u_hub/u_dispatch.bus_pair_valid[1]_reg/CLK 30.8 ps clkbuf_leaf_188_core_clk_regs/Y
    summary stage 4_cts wns_ps -3.8 tns_ps -21.0 setup_slack_ps -3.8 hold_slack_ps -3.2 cells 56652

The memories' clocks came 5 to 43 ps earlier than on the leaves (u_store's
third memory from 68.8 to 26.2 ps after the mean, the first primary memory
from 47.7 to 29.4 ps), and all but one (the first summary memory, 2.5 ps
before it) still after the mean; the port registers
were unchanged (-31.0 to +21.8 ps). Commit c2f9150 put this into the flow.

Run 81: the tiles' reset on a net of its own
--------------------------------------------

Run 79, the top's rebuild through make with runs 77 and 78's clock stage
on run 75's tile (run record "Top: seventh pass, the new grid and clock
stage"), ended its clock stage at -80.7 ps, on the reset synchroniser's
paths into the tiles' core_rst_n::

    u_core_reset_sync.stage2_reg  DFFHQNx1   at 70.6, 174.7
    _11_                          AO21x2     at 70.5, 173.9   (the reset's last gate)
    place23950 BUFx5 (70.7, 172.5) -> wire26742 BUFx16f (108.4, 204.4) -> place23948 BUFx6f (198.8, 171.7)
      -> place23947 BUFx3 (233.6, 170.9) -> place23945 BUFx5 (256.4, 174.7) -> wire27061 BUFx16f (314.8, 217.9)
      -> max_length27060 BUFx16f (368.1, 175.0) -> u_tile7/core_rst_n
    1298.8 ps data arrival against 1218.1 ps required

The tiles' pins shared the repair's buffer tree with the hub's and the
store's reset loads (place23947 drives 16 of them around x 233 um), and
the path to the right arm's far tile took 753 ps from the clock pin. The
clock stage's setup repair had reached +1.3 ps before its hold repair (6,270
buffers) and legalisation. Run 81 ran the clock stage again on run 79's
scan database with one more step at the end of the top's clock.tcl: a
BUFx16f beside the reset's last gate, found by walking back from a tile's
core_rst_n through buffers, drives the eight tile pins alone, and the
stage's electrical repair then buffers that net by itself::

    tile resets from _11_ on core_reset_n
    summary stage 4_cts wns_ps -13.0 tns_ps -34.3 setup_slack_ps -13.0 hold_slack_ps -4.7 cells 56285

The worst paths are then input paths (depth_st_ready into
u_vis/depth_st_data registers, -13.0 ps; scan_in[7] into u_tile3, -7.1
ps). Commit 23a59cf put the step into the flow, and run 79 was stopped in
detailed routing so that the top could be rebuilt from its clock stage with
it (run 82).

What these runs did not show
----------------------------

Every figure here is the clock stage's, on placement estimates. On run 69,
seven of the 13 pins over the TT slew limit in sign-off hang on a gated
clock's small tree (clkbuf_1_0__f_u_hub/u_dispatch.record_clk_copy13, a
BUFx24 whose seven registers lie within 26 um) whose slew at the clock
stage was under 60 ps; its routed slew (93 ps at SS in the STA script) was
not traced to a cause, and these changes do not address it. Routing and
sign-off come with the top's rebuild (run 82).
