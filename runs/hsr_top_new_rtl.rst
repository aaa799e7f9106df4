Top: the current RTL on run 108's tile
======================================

Run 109: the top built and signed off
-------------------------------------

Run 109 builds the top of the current RTL (the core keeps CLEAR through an
APB reset, and its answer registers load only for an open request, both from
commit 4cf3348) on the tile of run 108, and signs off both levels, in a clone
of commit 350e3a4 with its build folder under /var/cache.

What it started from:

- The tile is run 108's database (built at d029d63), copied into the build
  folder. Commit a109b1e changed the tile's SDC after run 108, so the tile's
  stage stamps do not match this commit and no tile target was run; the
  tile's views, its sign-off and its own checks ran at 350e3a4 on that
  database.
- The top's synthesis is run 103's (commit ecd12e9). Its inputs (the RTL,
  the memory models, synth.tcl, the ABC script, kit.tcl and the top's
  setup.tcl) are the same at 350e3a4, and ``make -n hsr_top-synth`` found
  nothing to do.
- Every later stage of the top ran at 350e3a4, one ``make`` for each of
  ``hsr_top-views-stage``, ``hsr_tile-views-stage``, ``hsr_top-scan-stage``,
  ``hsr_top-cts-stage``, ``hsr_top-route-stage`` and ``hsr_top-final-stage``,
  from 10:35 to 14:25 (3 h 50 min, the routing and routed repair stages on
  eleven threads, the others on four).

The tile at 350e3a4
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/hsr_tile.toml --record`` on run 108's database at
350e3a4::

    SIGNOFF PASS hsr_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=5172.5 wire_length_um=1.9633e+05 power_mw=7.7626 ... setup_slack_ns=0.009112 hold_slack_ns=0.003197 timed_endpoints=27720 exceptions=3 excepted_endpoints=2

It wrote the same figures to runs/signoff.csv as run 108's run. The layout
(all 5 targets, no cell of the dont-use list), clock, scan_in and scan-shift
checks pass on the same database at 350e3a4.

The top's stages
~~~~~~~~~~~~~~~~

From the stage summaries (setup at SS, hold at FF, in ps)::

    summary stage 2_floorplan wns_ps 0.0 ... setup_slack_ps 2.9 hold_slack_ps -17.3 cells 39964
    summary stage 3_place wns_ps -1.2 ... setup_slack_ps -1.2 hold_slack_ps -13.4 cells 45807
    summary stage 3_scan wns_ps 0.0 ... setup_slack_ps 0.9 hold_slack_ps -8.6 cells 46351
    summary stage 4_cts wns_ps -1.2 ... setup_slack_ps -1.2 hold_slack_ps 1.0 cells 54144
    summary stage 5_1_grt wns_ps -41.8 tns_ps -3933.5 setup_slack_ps -41.8 hold_slack_ps -9.4 cells 57526
    [INFO DRT-0199]   Number of violations = 77.
    summary stage 5_2_routed wns_ps -63.8 tns_ps -807.9 setup_slack_ps -63.8 hold_slack_ps -19.0 cells 57526
    [INFO RSZ-0032] Inserted 594 hold buffers.
    [INFO DRT-0199]   Number of violations = 127.
    summary stage 6_final wns_ps -71.5 tns_ps -1307.2 setup_slack_ps -71.5 hold_slack_ps -4.6 cells 60626

The die is run 103's L in a 466.56 um box. The layout check passes all five
targets on the final database: four plain channels of 0 um, SLVT 6.4% of
60,609 cells, every pin on its side, and no cell of the kit's dont-use list,
where run 84's top had 4,133::

    PASS dont use: 0 cells of the kit's dont-use list (*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*)

Where the top misses
~~~~~~~~~~~~~~~~~~~~

At global routing the worst paths run from the ``vis_ready`` port into
``u_vis/vis_data`` (-41.8 ps): the port drives the enables of the whole
visibility output register through seven buffers (about 270 ps from the
port), and the register's clock arrives 71 ps before the clock pin that the
port's delay refers to.

Routed and extracted, and after the routed repair, the worst paths are a
tile's ``evict_valid`` into the right spine's ``evict_data_out`` registers
(-71.5 ps at ``evict_data_out[53]``, -63.8 ps before the repair), the family
that led run 103 after routing too (-58.8 ps)::

     1   12.1   20.6   61.6  266.1 ^ tile_clock_u_tile4/Y (BUFx16f_ASAP7_75t_SL)
                20.7    0.9  267.0 ^ u_tile4/core_clk (hsr_tile)
    73   35.0  227.0  328.9  595.9 ^ u_tile4/evict_valid (hsr_tile)
    43   21.7   46.9   92.5  688.4 ^ u_spine_right/place24274/Y (BUFx10_ASAP7_75t_L)
   152   66.1   62.2   63.5  751.9 ^ u_spine_right/load_slew35390/Y (BUFx16f_ASAP7_75t_R)
     1    8.9  145.7  211.8  963.7 ^ u_spine_right/_2587_/Y (AO22x1_ASAP7_75t_R)
     1    1.0   26.8   79.1 1042.8 ^ u_spine_right/_2588_/Y (AO221x2_ASAP7_75t_R)
     1   19.0  129.8   51.4 1094.2 ^ u_spine_right/place20722/Y (BUFx2_ASAP7_75t_L)
     1   16.3   79.1   96.8 1191.0 ^ u_spine_right/place20721/Y (BUFx3_ASAP7_75t_L)
     1   17.0   25.5   82.8 1273.8 ^ wire31790/Y (BUFx16f_ASAP7_75t_R)
                86.4   27.2 1301.0 ^ u_spine_right/evict_data_out[53]_reg/D (SDFHx1_ASAP7_75t_L)
    ...
                             -71.5   slack (VIOLATED)

The tile's ``evict_valid`` pin selects the tile's evict data in the spine's
merge of its tiles and so drives every bit's AO22 select: 73 loads at the
pin with 227 ps of slew, then a 152-load buffer. The tile meets its own
output budget on the pin (329 ps of 690 ps); what is left is the spine's
select fanout and the long wires from the AO22 to the register. The next
family, -62.4 ps, runs from ``u_hub/u_prim_in.u_prim_ram1.rdata[97]`` into
``u_hub/u_classify_setup.s1_c[35]``, with three hold buffers on its first
stages: the same rdata registers start the dispatcher's hold-short paths
into ``bus_pair_record``, and the routed repair's 594 hold buffers took the
setup room of the shared part. Hold ends at -4.6 ps
(``u_hub/u_classify_seq.phase[0]`` into ``row[0]``).

None of these was changed in this run. A fix for the spine's merge (a
registered or duplicated select, or the spine's merge moved to the tile's
side) changes the top's RTL or its floorplan, and needs a build of its own.

The top's sign-off
~~~~~~~~~~~~~~~~~~

``signoff run signoff/hsr_top.toml -j 13 --record`` on run 109's final
database, started at 14:37, beside the project's layout, clock and
scan-shift checks on the same database. Its verdict lines, the pending
rows' text left out::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         (no lock folder beside the clone, so nothing was compared)
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 60 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 82 s
    PASS  structure    7 of 7 items passed, 100 s
    PASS  bench        16 of 16 items passed, 106 s
    PASS  coverage     3 of 3 items passed, 128 s
    PASS  gatesim      24 of 24 items passed, 321 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    8 of 8 items passed, 418 s
    PASS  mutants      2 of 2 items passed, 558 s
    PASS  rtl          7 of 7 items passed, 564 s
    PASS  placement    4 of 4 items passed, 1214 s
    PASS  power        4 of 4 items passed, 1377 s
    OPEN  lvs          6 of 7 items passed, 1832 s
    PASS  grid         7 of 7 items passed, 1979 s
    OPEN  drc          3 of 4 items passed, 2453 s
    PASS  ir           2 of 2 items passed, 3406 s
    PASS  macros       19 of 19 items passed, 3415 s
    OPEN  electrical   7 of 13 items passed, 3614 s
    PASS  parasitics   3 of 3 items passed, 3614 s
    OPEN  slack        33 of 36 items passed, 3616 s
    PASS  corners      11 of 11 items passed, 3616 s
    PASS  constrained  19 of 19 items passed, 4355 s
    PASS  exceptions   3 of 3 items passed, 4355 s
    FAIL  clocks       16 of 17 items passed, 4355 s
    PASS  sdc          21 of 21 items passed, 4356 s
    OPEN  routing      4 of 18 items passed, 5407 s
    FAIL  levels       1 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL hsr_top (not signed off): 21 passed; failed: clocks, levels; open: routing, drc, lvs, slack, electrical; ...

Routing: 117 rule markers and 9 shorts, most of them ``tile_evict_data`` nets
into the spines' merge (54 on M2 end-of-line keep-out alone).

Every clock item passes. The clocks check failed only on the pending row
from run 84 (clock-pin slew at TT up to 123.8 ps behind the hub's clock-gate
copies), which had nothing left under it; the row was removed. The levels
check likewise failed only on its pending row: the tile's sign-off passes
at 350e3a4 on run 108's database and GDS, and that row was removed too.
Lock is not applicable in this run only because the clone had no lock
folder beside it; the test command compares the lock. Flat timing was not run on run 109.

The project's own checks on run 109's top::

    layout targets: all 5 passed        (no cell of the dont-use list, SLVT 6.4% of 60,609 cells)
    clock targets: all passed           (core_clk registers 386.5 to 507.1 ps, tile insertion 149.8 ps)
    PASS scan_shift: chains 16 (4409 flops), 17 (4408 flops), 18 (147 flops) and 16 tile links shift 9360 bits through

Run 110: the tile built again at 350e3a4
----------------------------------------

Run 110 is ``make final BLOCK=hsr_tile`` at 350e3a4 in a second clone, from
its floorplan on the synthesis of run 108 (the same synthesis key), beside
run 109's top. It is to show whether the commit rebuilds run 108's tile. It
does not. The floorplans agree to the figure, but global placement does
not::

    run 108  summary stage 3_1_global ... setup_slack_ps 5.9 hold_slack_ps 14.0 cells 33719
    run 110  summary stage 3_1_global ... setup_slack_ps 24.7 hold_slack_ps 14.1 cells 33914

The only input of the placement stage that differs between d029d63 and
350e3a4 is the tile's SDC: up to d029d63 it set the func mode's setup
exception from ``scan_in`` in every stage, and from a109b1e it sets it only
once ``scan_in`` drives a pin, so the placement stages no longer carry it.
Before scan insertion the exception matched no path, so why it changed the
timing-driven placement was not found; that it did is read from these two
runs alone.

The rest of run 110, from the stage summaries::

    summary stage 4_cts ... setup_slack_ps 2.3 hold_slack_ps -2.1 cells 35998
    summary stage 5_1_grt ... setup_slack_ps -8.8 hold_slack_ps 1.1 cells 36067
    summary stage 5_2_eco ... setup_slack_ps 16.6 hold_slack_ps -0.7 cells 36160
    [INFO DRT-0199]   Number of violations = 0.

Its sign-off, without ``--record``::

    FAIL  record       14 of 15 items passed, 0 s
            fail wire_length_um: 1.8479e+05, recorded as 1.9633e+05 (within 3.93e+03)
    figures: ... cell_area_um2=5181.1 wire_length_um=1.8479e+05 power_mw=7.7246 ... setup_slack_ns=0.017675 hold_slack_ns=0.001083
    SIGNOFF FAIL hsr_tile (not signed off): 26 passed; failed: record; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Every check but record passes (setup +17.7 ps, hold +1.1 ps), and the
layout (no cell of the dont-use list), clock, scan_in and scan-shift checks
pass on it. The record check fails because runs/signoff.csv holds run 108's
figures and run 110's wiring is 5.9% shorter. A ``make signoff`` from an
empty folder at 350e3a4 would build run 110's tile, not run 108's, and its
record check would fail until runs/signoff.csv is written from it. The top
of run 109 is built on run 108's tile, not on run 110's.
