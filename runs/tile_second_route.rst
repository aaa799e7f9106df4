Tile routing: second pass
=========================

Run 43 rebuilt the tile from synthesis through make, in a build folder of its
own, with the flow that commit 8546c88 committed less its split of routing
into two sessions (global and detailed routing ran in one session). It has
three changes from run 40:

- Synthesis names each flop after the register it holds (``splitnets`` and
  ``rename -wire`` before flop mapping). On run 40, sign-off's ``rtl`` check
  had paired only part of the registers by name and failed 3,801 of them. A
  scratch sign-off run of the ``rtl`` check alone, with this netlist standing
  as the layout's, passed (6 of 6 items; 20 of 20,802 compare points rest on
  random cycles). The netlist came out 5,668.7 um² against 5,562.3 um² before,
  since the mapper saw the logic in another order.
- The core kept the size around which the top was floorplanned, 103.680 x
  104.220 um, now 53.0% used, where it had been sized from the cell area.
  The CI floorplan check failed that against the 52% which sets the outline
  until RTL freeze, so the flow sizes the core from the cell area again
  (commit 51e56da); run 43 keeps the fixed outline.
- The routing stage's settings moved to the tile's own routing file. Two
  per-layer capacity cuts were tried in global routing on run 32's clock-tree
  database (0.5/0.35/0.3/0.1 and 0.4/0.3/0.2/0.1 on M2 to M5): each was still
  overflowed after 23 and 35 of its extra iterations, when it was stopped,
  because M2 and M4 are the only horizontal layers. The run kept 0.25 on every
  layer and stopped the router after its round 4.

==============================  ==========  ===========  =========
tile at SS                      WNS (ps)    TNS (ps)     hold (ps)
==============================  ==========  ===========  =========
placement                       +8.6        0            -5.1
scan                            -5.8        -11          -0.2
clock stage, placement RC       -36.0       -1,672       -11.2
global routes, before repair    -403.1      -65,069      -29.6
global routes, after repair     -65.8       -1,733       -34.3
routed, extracted               -125.9      -5,507       -34.5
==============================  ==========  ===========  =========

The clock stage measured 207.9 ps of insertion from the port's loads on
placement estimates (39.5 ps of spread), over the 200 ps budget. After repair
on the global routes the incremental global route left the worst path at
-65.8 ps, where run 40 had read -287.3 ps. The routed figures come from the
first extraction of the routed repair stage.

Detailed routing
----------------

The router's own lines, on four threads::

    [INFO DRT-0199]   Number of violations = 28548.
    [INFO DRT-0267] cpu time = 01:41:36, elapsed time = 00:26:14, memory = 14534.26 (MB), peak = 15094.55 (MB)
    [INFO DRT-0199]   Number of violations = 11128.
    [INFO DRT-0267] cpu time = 01:48:35, elapsed time = 00:27:57, memory = 15102.03 (MB), peak = 16551.55 (MB)
    [INFO DRT-0199]   Number of violations = 10233.
    [INFO DRT-0267] cpu time = 01:27:48, elapsed time = 00:22:36, memory = 14967.02 (MB), peak = 16551.55 (MB)
    [INFO DRT-0199]   Number of violations = 2955.
    [INFO DRT-0267] cpu time = 01:11:50, elapsed time = 00:18:35, memory = 14967.02 (MB), peak = 16551.55 (MB)
    [INFO DRT-0199]   Number of violations = 1768.
    [INFO DRT-0267] cpu time = 00:32:51, elapsed time = 00:09:08, memory = 14627.48 (MB), peak = 16551.55 (MB)
    detailed route: 1768 DRC markers, 0 signal nets without wires

The 1,768 markers are M2 end-of-line keep-out (495), shorts (469 on all
layers) and spacing; 99.8% lie in the bottom 40 um, and 1,576 of them between
x = 40 and 60 um. By 20 um bins (x across, y up from the bottom)::

        0     0     0     3     0     0
        0     0     0     0     0     0
        0    20   684   136     0     0
        0    10   892    23     0     0

That window holds 3,373 cells, 2,620 of them the register file's multiplexing
logic with 12,016 signal pins, and only 65 of its flops: the read and evict
multiplexers gather in the middle of the register-file strip, which the
router cannot serve at that pin density.

The session that ran the routing stage (global and detailed routing together)
saved its database and reported as above, then exited non-zero without a
message, so the stage is now two stages, each in a session of its own.

Routed repair
-------------

The routed repair stage read the extracted parasitics (the figures above),
then its repair touched 2,967 nets and removed 2,752 of their wires. Its
router was stopped during pin access to free memory for the top's sign-off
run (which had been stopped by the kernel's out-of-memory killer while this
stage ran beside it), so the run has no repaired database, final stage, GDS,
views or sign-off run.
