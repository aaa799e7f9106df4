Top: seventh pass, the new grid and clock stage
===============================================

Run 79 rebuilds the top from its floorplan through make (``make
hsr_top-final``, after run 75's tile in the same invocation), on run 75's
tile, with the flow of commit c2f9150: run 69's flow with the grid of
commit 9520202 (run record "Top grid: straps on M6 and M7"), the clock
stage of commits 5589139 and c2f9150 (run record "Top clock stage: port
registers and memory clock pins"), the routed repair stage on, with a hold
margin of 15 ps (commit 30b8bbe). The top's synthesis stamp was current, so
its netlist is run 69's.

Stages
------

Each stage's summary line, from its log::

    summary stage 2_floorplan wns_ps -90.5 tns_ps -723.8 setup_slack_ps -90.5 hold_slack_ps -17.3 cells 39986
    summary stage 3_place wns_ps -95.7 tns_ps -353.4 setup_slack_ps -95.7 hold_slack_ps -13.6 cells 45293
    summary stage 3_scan wns_ps -95.7 tns_ps -540.2 setup_slack_ps -95.7 hold_slack_ps -7.6 cells 45848
    clock core_clk at SS: insertion 573.2 ps from the port loads (port 8.6 ps), spread 388.5 ps over 8995 sinks
    summary stage 4_cts wns_ps -80.7 tns_ps -190.8 setup_slack_ps -80.7 hold_slack_ps -4.7 cells 56279
    summary stage 5_1_grt_before_repair wns_ps -277.3 tns_ps -25432.9 setup_slack_ps -277.3 hold_slack_ps -36.4 cells 56279
    summary stage 5_1_grt_second_route wns_ps -129.0 tns_ps -4015.3 setup_slack_ps -129.0 hold_slack_ps -36.2 cells 58161
    summary stage 5_1_grt wns_ps -77.5 tns_ps -2290.9 setup_slack_ps -77.5 hold_slack_ps -26.5 cells 59051

Run 69's figures at the same points (run record "Top: sixth pass"): place
-100.0 ps, clock stage -14.4 ps and hold -3.2 ps, last global routes
-203.3 ps, TNS -16,358.1 ps and hold -36.6 ps. The floorplan stage reads
-90.5 ps where run 69's read 0.0, with run 75's tile views in place of run
68's; run 74, the same stage on run 68's views, read +2.9 ps.

The clock stage's new steps, from its log::

    balance round 4: top registers 535.1 ps, tile flops 540.2 ps
    874 port register clock pins
    port registers: mean 535.1 ps, 3 groups of late leaves
    port branch 0 (9 leaves under clkbuf_5_4__f_core_clk_regs, 565.3 to 575.6 ps): 525.3 to 530.7 ps against a mean of 535.0 ps
    port branch 1 (7 leaves under clkbuf_5_5__f_core_clk_regs, 590.6 to 608.9 ps): 529.6 to 536.8 ps against a mean of 534.8 ps
    port branch 2 (2 leaves under clkbuf_5_16__f_core_clk_regs, 575.4 to 576.5 ps): 529.8 to 530.5 ps against a mean of 535.2 ps

(the last line of each branch shown). The stage's setup repair ended at
+1.3 ps, and its hold repair then put in 6,270 hold buffers (run 78 on run
69's scan database: 6,900); the stage ends at -80.7 ps, on the reset
synchroniser's paths into the tiles' core_rst_n (u_core_reset_sync.stage2_reg
into u_tile7, 753 ps of data path across the die, at x 70 um to the right
arm's far tile), where run 78 ended at -3.8 ps. The global routing stage's
repair took it to -77.5 ps.

Global routing overflowed nowhere. With the new M6 and M7 straps, M6's
resource went from 2,762,653 to 2,480,458 and M7's from 3,713,908 to
2,934,461, and the routes used 8.28% and 2.46% of them (run 69: 6.36% and
2.15%); the stage took 44 minutes (run 69: 77).

Detailed routing started and was stopped after its first round (16,109
violations), when commit 23a59cf put the tiles' reset on a net of its own
in the clock stage (run 81, run record "Top clock stage: port registers and
memory clock pins"); run 82 rebuilds the top from its clock stage with it.
Run 79 has no routed repair, GDS or sign-off.
