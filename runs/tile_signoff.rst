Tile sign-off: first whole runs
===============================

``signoff run signoff/hsr_tile.toml -j 4`` ran in full on the tile of run 40
(routed with the router stopped after two rounds, then the final stage), in
both modes and at SS, TT and FF. The configuration and the pending list were
those of commit becccd1, so every check that passed but still had a pending
row is reported as a failure of that row. The verdict lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    FAIL  antenna      0 of 1 items passed, 23 s
    FAIL  macros       0 of 1 items passed, 23 s
    FAIL  placement    4 of 5 items passed, 33 s
    PASS  size         2 of 2 items passed, 37 s
    OPEN  structure    5 of 6 items passed, 44 s
    PASS  design       14 of 14 items passed, 46 s
    FAIL  crossings    2 of 3 items passed, 86 s
    FAIL  grid         7 of 8 items passed, 86 s
    OPEN  lvs          6 of 7 items passed, 199 s
    PASS  coverage     3 of 3 items passed, 414 s
    FAIL  equiv        5 of 6 items passed, 422 s
    PASS  bench        9 of 9 items passed, 464 s
    FAIL  parasitics   3 of 4 items passed, 465 s
    OPEN  electrical   1 of 13 items passed, 466 s
    OPEN  slack        19 of 30 items passed, 467 s
    FAIL  corners      11 of 12 items passed, 468 s
    FAIL  power        3 of 4 items passed, 535 s
    FAIL  exceptions   3 of 4 items passed, 798 s
    OPEN  clocks       8 of 10 items passed, 798 s
    FAIL  constrained  19 of 20 items passed, 798 s
    FAIL  sdc          20 of 21 items passed, 799 s
    FAIL  ir           2 of 3 items passed, 949 s
    FAIL  gatesim      12 of 13 items passed, 1000 s
    OPEN  routing      4 of 27 items passed, 1080 s
    OPEN  drc          3 of 11 items passed, 1287 s
    PASS  mutants      2 of 2 items passed, 1341 s
    OPEN  rtl          3 of 5 items passed, 1372 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
    figures: bench_cycles=2054 synth_cells=45607 die_area_um2=11259 core_area_um2=10806 cell_area_um2=6557.6 wire_length_um=4.1099e+05 power_mw=11.642 period_ns=0.8888 setup_slack_ns=-0.31689 hold_slack_ns=-0.04388 timed_endpoints=27718 exceptions=2 excepted_endpoints=0
    SIGNOFF FAIL hsr_tile (not signed off): 6 passed; failed: gatesim, equiv, crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, sdc, constrained, exceptions; open: rtl, structure, routing, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, goals, faults

What passed
-----------

Lock, design, bench, coverage (100% of lines and branches), mutants (100% and
95%), size, gate-level simulation on the synthesised and final netlists,
equivalence of the final netlist with the synthesised one (with ``scan_en`` at
0), crossings, placement, grid, static IR drop (0.61%, 4.3 mV, against 1%),
power (11.64 mW on the workload), corners, parasitics, SDC, constraints and
exceptions. The pending rows of those checks are removed. Structure failed only
on the two constant ``pair_issued`` bits, which are now listed under
``[[allow]]`` with their reason, and passes alone with that entry
(``--only structure``).

What is open
------------

=============  ===================================================================
check          miss
=============  ===================================================================
routing        11,340 violations left by the router after two rounds
drc            671 markers in 8 judged rules, on 36 of 121 windows
lvs            432 shorts, from the same unfinished routing
slack          setup -316.9 ps at SS, hold -43.9 ps at FF
electrical     957 pins over 320 ps of slew, 2 over capacitance
clocks         clock-pin slew at TT up to 85.3 ps against 60 ps on 49 pins
rtl            1 output (``pair_issued[2]``) and 3,801 of 4,780 registers differ
               from the RTL over random cycles
record         no runs/signoff.csv row yet (recorded by the second run)
=============  ===================================================================

Second run
----------

The same tile was run again with the pending list and the ``[[allow]]`` entry
of commit 4b76a8c and with ``--record``, which wrote the tile's figures to
runs/signoff.csv. Every failure that remains is on the pending list but the
record row, which that run's own recording made pass, and which is removed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  crossings    2 of 2 items passed, 117 s
    PASS  equiv        5 of 5 items passed, 156 s
    OPEN  lvs          6 of 7 items passed, 232 s
    PASS  grid         7 of 7 items passed, 279 s
    PASS  bench        9 of 9 items passed, 416 s
    PASS  power        3 of 3 items passed, 455 s
    PASS  coverage     3 of 3 items passed, 482 s
    PASS  parasitics   3 of 3 items passed, 495 s
    OPEN  electrical   1 of 13 items passed, 495 s
    OPEN  slack        19 of 30 items passed, 496 s
    PASS  corners      11 of 11 items passed, 497 s
    PASS  ir           2 of 2 items passed, 679 s
    PASS  exceptions   3 of 3 items passed, 1061 s
    PASS  constrained  19 of 19 items passed, 1062 s
    OPEN  clocks       8 of 10 items passed, 1062 s
    PASS  sdc          20 of 20 items passed, 1064 s
    PASS  gatesim      12 of 12 items passed, 1090 s
    OPEN  routing      4 of 27 items passed, 1257 s
    OPEN  drc          3 of 11 items passed, 1306 s
    PASS  mutants      2 of 2 items passed, 1373 s
    OPEN  rtl          3 of 5 items passed, 1388 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL hsr_tile (not signed off): 19 passed; failed: record; open: rtl, routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The ``rtl`` result is not understood. Equivalence of the final netlist with the
synthesised one passes, and the bench passes on both netlists, so the
difference lies between the RTL and synthesis as this check compares them. It
is listed open and has not been traced.

The mean register arrival at SS is 229.6 ps, with 74.7 ps of skew and 25.9 ps
between the port registers and the mean.
