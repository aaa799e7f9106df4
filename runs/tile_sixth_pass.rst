Tile: sixth pass, make signoff from an empty build folder
=========================================================

Run 83 is ``make signoff`` at commit 7ba3ad0 (the stage inputs of commit
23a59cf) in an empty build folder on a replaced machine: the build folder
that held runs 75 to 82 was lost with the machine it was on. ``make
hsr_top-synth`` ran beside its first step, so that the top's synthesis was
current when the top's step came. The target's tile step built the tile
from synthesis to GDS; its top step was in detailed routing at this commit,
so the target's own sign-off steps had not run. The tile's sign-off below
was run by hand with the target's command line, into a folder of its own.

Stages
------

Each stage's summary line, from its log::

    summary stage 3_place wns_ps 0.0 tns_ps 0.0 setup_slack_ps 7.9 hold_slack_ps -5.1 cells 45333
    summary stage 3_scan wns_ps -4.8 tns_ps -14.1 setup_slack_ps -4.8 hold_slack_ps -0.2 cells 45600
    clock core_clk at SS: insertion 174.3 ps from the port loads (port 56.5 ps), spread 47.4 ps over 6600 sinks
    summary stage 4_cts wns_ps -41.7 tns_ps -1110.8 setup_slack_ps -41.7 hold_slack_ps -0.4 cells 47879
    summary stage 5_1_grt wns_ps -154.3 tns_ps -4623.8 setup_slack_ps -154.3 hold_slack_ps -10.0 cells 48125
    [INFO DRT-0199]   Number of violations = 159.
    clock core_clk at SS: insertion 194.1 ps from the port loads (port 50.6 ps), spread 67.1 ps over 6600 sinks
    summary stage 6_final wns_ps -249.1 tns_ps -6180.1 setup_slack_ps -249.1 hold_slack_ps -9.3 cells 48125

Placement and the clock stage's insertion repeat run 75's; global
routing's repair ended at -154.3 ps where run 75's ended at -102.7 ps, and
the router left 159 markers after ten rounds (run 75: 249), every one in
the register file's strip. The router took 41 minutes on its pinned
threads, at a peak of 18.3 GB. The cause of the worse repair at global
routing was not looked into in this run.

Sign-off
--------

``signoff run signoff/hsr_tile.toml -j 8 --record --out
build/signoff/hsr_tile.83`` (15:30 to 15:39, beside the top's stages); its
verdicts, in the tool's words::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 20 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  design       14 of 14 items passed, 33 s
    PASS  crossings    2 of 2 items passed, 60 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  coverage     3 of 3 items passed, 72 s
    PASS  equiv        5 of 5 items passed, 105 s
    PASS  bench        9 of 9 items passed, 131 s
    PASS  parasitics   3 of 3 items passed, 136 s
    OPEN  electrical   7 of 13 items passed, 140 s
    OPEN  slack        22 of 30 items passed, 141 s
    PASS  corners      11 of 11 items passed, 147 s
    OPEN  lvs          6 of 7 items passed, 181 s
    PASS  power        3 of 3 items passed, 325 s
    PASS  rtl          6 of 6 items passed, 352 s
    PASS  gatesim      12 of 12 items passed, 364 s
    PASS  ir           2 of 2 items passed, 427 s
    OPEN  routing      4 of 19 items passed, 466 s
    FAIL  drc          3 of 4 items passed, 504 s
    PASS  mutants      2 of 2 items passed, 545 s
    PASS  exceptions   3 of 3 items passed, 554 s
    OPEN  clocks       8 of 10 items passed, 554 s
    PASS  constrained  19 of 19 items passed, 554 s
    PASS  sdc          20 of 20 items passed, 554 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles=2054 synth_cells=46980 die_area_um2=11513 core_area_um2=11054 cell_area_um2=6439.5 wire_length_um=3.7852e+05 power_mw=8.9778 period_ns=0.8888 setup_slack_ns=-0.24909 hold_slack_ns=-0.009286 timed_endpoints=27718 exceptions=2 excepted_endpoints=0
    SIGNOFF FAIL hsr_tile (not signed off): 20 passed; failed: drc; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The drc check fails only because its pending row had nothing left to
cover: the deck ran on 36 of the die's 121 windows and found no marker
there outside the rules it does not judge, so the row was removed. The
routing check's 159 markers and 41 shorts are on the pending list; the
deck's sample did not fall on them. The mutation check passes with one
survivor noted, 101 (u_issue.starting stuck at 1 in 'issuing && starting'),
which has no better test yet.

Top at this commit
------------------

The target's top step built the tile's views and the top from synthesis;
its stages so far::

    clock core_clk at SS: insertion 574.9 ps from the port loads (port 8.3 ps), spread 389.7 ps over 8995 sinks
    summary stage 4_cts wns_ps 0.0 tns_ps 0.0 setup_slack_ps 2.6 hold_slack_ps 2.1 cells 56108
    summary stage 5_1_grt_before_repair wns_ps -376.8 tns_ps -36435.9 setup_slack_ps -376.8 hold_slack_ps -29.5 cells 56108
    summary stage 5_1_grt_second_route wns_ps -67.3 tns_ps -1247.4 setup_slack_ps -67.3 hold_slack_ps -23.5 cells 57986
    summary stage 5_1_grt wns_ps -78.6 tns_ps -7339.5 setup_slack_ps -78.6 hold_slack_ps -0.5 cells 58971

Detailed routing, the routed repair, the final stage, GDS, both sign-off
steps of the target and the own checks had not run at this commit.
