Top: metal gaps at short edges
==============================

A top GDS built from a clean checkout of commit 702d93f has M3 edges closer
than the kit's 18 nm at seven places, at (55.345, 149.064), (135.693,
305.235), (28.619, 87.750), (77.032, 183.600), (60.833, 124.200), (211.977,
175.524) and (131.032, 195.497) um. Sign-off's drc check did not count them.
Each lies in the top's own routing: six in the corner quadrant and one in
the upper arm's spine, 1.9 um left of ``u_tile2``'s edge (tile outlines read
from run 112's floorplan, which is the floorplan of run 109).

The deck's blind spot
---------------------

Sign-off's drc check runs the flow's KLayout deck for ASAP7. Its rules
M1.S.1, M2.S.1 and M3.S.1 (18 nm between two edges longer than 36 nm) keep
only the gaps whose polygons touch no edge of 36 nm or less, and rules S.2
to S.5 filter the same gaps out again, so a gap at a line end or at a via's
landing pad, both 18 nm wide, is counted by none of them. The deck was run
here on the metal-gap check's self-test case (``klayout -b -r`` with the
case as ``in_gds``): of the four gaps planted there, it flagged only the M1
corner, under M1.S.6 (corners under 20 nm), and none of the 10, 12 and 14 nm
gaps at M2 and M3 line ends.

The metal-gap check
-------------------

``flow/checks/metal_gaps.py`` reads a GDS and measures every pair of edges
on M1, M2 and M3 (drawing datatype) against 18 nm, Euclidean, with no filter
on the edges' length, over the whole die, one marker for each place. It
runs in ``make signoff`` on both levels' GDS (steps ``tile_metal_gaps`` and
``top_metal_gaps``, each writing ``reports/6_metal_gaps.txt``). Its
self-test writes a case with ``tests/cases/metal_gaps_case.py`` (gaps of
14.1 nm at an M1 corner, 12 nm between M2 line ends, 10 nm between M3 line
ends and 14 nm from an M3 line end to a landing pad, beside kept gaps of
18 nm and more) and passes only if the check fails there with exactly those
four markers; it runs in ``make check`` and ``make checks-selftest``.

Run 111: the tile at 8d0a8a0
----------------------------

``make hsr_tile-views`` in an empty build folder, from synthesis, at the
content of 702d93f (the tile's inputs are the same at 8d0a8a0), from 15:40
to 16:47. The router ended the routing stage with no marker in its round 6
and the routed repair with none. Stage summaries::

    summary stage 3_1_global ... setup_slack_ps 24.7 hold_slack_ps 14.1 cells 33914
    summary stage 4_cts ... setup_slack_ps 2.3 hold_slack_ps -2.1 cells 35999
    summary stage 5_1_grt ... setup_slack_ps -12.2 hold_slack_ps 1.2 cells 36067
    summary stage 5_2_eco ... setup_slack_ps 4.6 hold_slack_ps 3.2 cells 36194
    routed repair: 0 DRC markers

Global placement repeats run 110's (setup 24.7 ps, 33,914 cells), but the
clock tree stage does not (35,999 cells against 35,998), and from there on
the runs differ: after the routed repair run 110 had 36,160 cells and
+16.6 ps of setup. What differs in the tree stage was not looked into. The
tile's sign-off was not run on run 111.

The metal-gap check on run 111's GDS::

    M1.S.1 at 18 nm: 0 markers among 285781 polygons
    M2.S.1 at 18 nm: 0 markers among 178033 polygons
    M3.S.1 at 18 nm: 0 markers among 120146 polygons
    PASS metal_gaps: 0 markers

Run 112: the top with its router run to the end
-----------------------------------------------

``make hsr_top-views`` and ``make hsr_top-final`` (``TILE_VIEW_STAGE=6_final``)
at the content of 9f40f18 on run 111's tile, in the same build folder, from
16:48; the top's synthesis ran beside the tile's build. Only the routed
repair's last router round differs from the flow of run 109 (19 against 3),
but the tile is run 111's, not run 108's, and the top's placement and timing
differ from run 109's from the floorplan on. Stage summaries::

    summary stage 3_place ... setup_slack_ps -79.6 hold_slack_ps -13.1 cells 45865
    summary stage 4_cts ... setup_slack_ps 1.2 hold_slack_ps 0.4 cells 54783
    summary stage 5_1_grt ... setup_slack_ps -134.1 hold_slack_ps -29.2 cells 57504
    summary stage 5_2_routed ... setup_slack_ps -85.0 hold_slack_ps -19.3 cells 57504

Global routing ended with no overflow. The routing stage's router, rounds 0
to 3 (1 h 4 min on eleven threads), left 149 markers; the routed repair
removes all of its wires. Among them are 12 M3 metal spacing markers, nine of
them between a signal wire and a VSS or VDD shape of the power grid, most at
a row edge (a multiple of the 0.27 um row height), such as (66.225, 183.583)
- (66.240, 183.617) um, a gap of 15 nm over 34 nm of run. The places of the seven gaps of the clean
checkout's GDS at y = 87.750, 124.200 and 183.600 um are row edges too, and
(60.833, 124.200) um is on the power-grid column x = 60.83 um where this run
has a marker at (60.825, 71.803) um. The marker kinds at the end of the
routing stage::

    57 Lef58EolKeepOut M2     15 Short M2            12 Metal Spacing M3
    10 Lef58EolKeepOut M3      9 Lef58SpacingEndOfLine M2
     9 Lef58EolKeepOut M4      9 Recheck M3           7 Recheck M2
     5 Short M3                5 Metal Spacing M2     5 Recheck M4
     2 Lef58SpacingEndOfLine M3, 1 each of Lef58SpacingEndOfLine M4,
     Short M4, Lef58CutSpacingTable V3 and Recheck M5

The routed repair then touched 12,192 nets and removed all 60,574 wires; its
router's round 0 left 17,894 markers and round 1 2,547.

Rounds 2 to 6 left 1,783, 106, 7, 1 and 0 markers, and the router stopped
after round 6 with none; the final stage wrote the GDS at 21:11::

    routed repair: 0 DRC markers
    summary stage 5_2_eco ... setup_slack_ps -100.8 hold_slack_ps -15.0 cells 60620
    summary stage 6_final ... setup_slack_ps -100.8 hold_slack_ps -15.0 cells 60620

The metal-gap check on run 112's GDS (7 minutes on one core)::

    M1.S.1 at 18 nm: 0 markers among 2709332 polygons
    M2.S.1 at 18 nm: 0 markers among 1707490 polygons
    M3.S.1 at 18 nm: 0 markers among 1208375 polygons
    PASS metal_gaps: 0 markers

Sign-off was not run on run 112, so its drc, lvs, routing and timing checks
have not judged this top; the pending rows of the top still give run 109's
figures. Its timing at the flow's estimate, setup -100.8 ps and hold
-15.0 ps, is worse than run 109's (-71.5 and -4.6 ps) on a tile that is not
run 108's, and was not looked into.
