Top: fourth pass, routed on the routed tile
===========================================

Run 53 took the top from run 50's scan database (floorplan, placement and
scan on the tile's placement views) through the clock stage, global and
detailed routing and the final stage to GDS, against the routed tile's views
of run 52 (LEF, and Liberty at SS, TT and FF, each corner written in a session
of its own). It went through ``make hsr_top-final`` with the flow of commit
6b78be7, whose router count commit 8522ed9 raised from eight threads to
eleven while global routing ran; the detailed-routing stage read the eleven.

What changed from run 51
------------------------

- ``scan_en``: the flow's constraints leave it free so that the chains' shift
  paths get hold repair, and run 51's worst setup endpoints were then the
  tiles' ``scan_en`` pins (-436.9 ps), with every scan flop's and clock gate's
  SE pin behind them, although sign-off holds ``scan_en`` by case analysis in
  both modes. From the clock stage on, the flow now bounds paths from
  ``scan_en`` by one shift period (flow/hsr_top/scan_enable.tcl, with its
  reason); its hold check is unchanged, and sign-off's constraints are not
  touched.
- Global routing, mode 3: timing repair on the first global routes, a second
  global route from the start, timing repair again on the second routes, and
  a third global route. Run 51's second route had taken hold from -23.0 to
  -69.6 ps.

Clock stage
-----------

The tree balanced the top's registers to the tiles' flops, through the tile
Liberty's insertion, in seven rounds::

    balance round 6: top registers 599.0 ps, tile flops 599.1 ps
    clock core_clk at SS: insertion 660.0 ps from the port loads (port 7.4 ps), spread 473.4 ps over 8995 sinks
    summary stage 4_cts wns_ps -154.7 tns_ps -8722.1 setup_slack_ps -154.7 hold_slack_ps 0.7 cells 57729 cell_area_um2 109761.8 core_area_um2 266503.7

Run 51's clock stage had read -289.4 ps, on ``scan_en``. The worst endpoints
now are the scan inputs of the far tiles (``scan_in[15]`` into ``u_tile7``
-154.7 ps, ``scan_in[11]`` into ``u_tile5`` -86.7 ps): the scan pins stand on
the left edge, and in func each has 40% of the cycle outside.

Global routing
--------------

No overflow at any of the three routes, no antenna violation after them::

    summary stage 5_1_grt_before_repair wns_ps -278.5 tns_ps -85966.4 setup_slack_ps -278.5 hold_slack_ps -42.9 cells 57729 cell_area_um2 109761.8 core_area_um2 266503.7
    summary stage 5_1_grt_second_route wns_ps -166.8 tns_ps -24890.7 setup_slack_ps -166.8 hold_slack_ps -27.8 cells 59707 cell_area_um2 110095.8 core_area_um2 266503.7
    summary stage 5_1_grt wns_ps -213.5 tns_ps -20326.8 setup_slack_ps -213.5 hold_slack_ps -14.1 cells 60504 cell_area_um2 110210.3 core_area_um2 266503.7

The three routes took 6:04, 2:52 and 3:57 minutes. Hold went from -42.9 to
-14.1 ps (apb_clk: ``u_apb/wdata_q[9]`` into ``clear_register[9]``; in the
hub -10.6 ps), and total negative slack from -85,966 to -20,327 ps. The
worst setup path read -213.5 ps after the second repair and the third route,
worse than the second route's -166.8 ps before that repair, since the third
route again does not keep the routes that the repair was timed on:
``scan_in[15]`` into ``u_tile7``, then ``scan_in[14]`` into
``u_tile7`` (-116.3 ps) and ``vis_ready`` into the ``vis_data`` registers
(-106.0 ps). In the path-delay group, the core reset pin into its
synchroniser reads -40.7 ps against its 888.8 ps bound, and the APB request
index into the APB core's pair sums -30.6 ps.

The stage's log was overwritten when make, its keys recomputed after the
router's thread count changed in flow/hsr_top/route.tcl, started the stage
again after detailed routing; that second start was stopped at once, before
it wrote anything else, and the figures above are from the first log as read
while it ran and from its reports. The stage's stamp was then set by hand to
the new key (the stage does not read the thread count) and the detailed
routing stamp renamed to its new key, since the router had read the eleven
threads.

Detailed routing
----------------

Rounds 0 to 3 on eleven threads, in 1 hour 30 minutes, against the tile's
frame abstract that the database carries (below). The router's own lines::

    [INFO DRT-0199]   Number of violations = 16752.
    [INFO DRT-0267] cpu time = 03:46:57, elapsed time = 00:23:00, memory = 21236.97 (MB), peak = 25552.32 (MB)
    [INFO DRT-0199]   Number of violations = 2507.
    [INFO DRT-0267] cpu time = 05:51:14, elapsed time = 00:36:12, memory = 23081.87 (MB), peak = 27141.36 (MB)
    [INFO DRT-0199]   Number of violations = 1919.
    [INFO DRT-0267] cpu time = 02:38:39, elapsed time = 00:19:31, memory = 22423.18 (MB), peak = 27141.36 (MB)
    [INFO DRT-0199]   Number of violations = 87.
    [INFO DRT-0267] cpu time = 13:42:51, elapsed time = 01:30:20, memory = 22103.34 (MB), peak = 27141.36 (MB)
    detailed route: 87 DRC markers, 0 signal nets without wires

The 87 markers are 45 M2 end-of-line keep-outs, 22 metal spacings, 7
shorts, 7 rechecks and 6 end-of-line spacings, spread over the spines and the
hub; two of the shorts join VDD to a signal net on M3 in ``u_vis``. Run 42
had left 39 after the same four rounds.

Final stage
-----------

Filler, the database, DEF, netlist and parasitics, and the flow's timing on
them (both corners from the extracted parasitics)::

    clock core_clk at SS: insertion 642.1 ps from the port loads (port 6.0 ps), spread 466.0 ps over 8995 sinks
    summary stage 6_final wns_ps -126.2 tns_ps -1995.0 setup_slack_ps -126.2 hold_slack_ps -19.0 cells 60504 cell_area_um2 110210.3 core_area_um2 266503.7

Run 42 had read -268.2 ps, -53,699 ps in all and hold -26.9 ps there. The
worst setup path is ``scan_in[15]`` into ``u_tile7`` (-126.2 ps), then the
store's fill pair select into the right spine's fill data (-68.5 ps) and the
store's load queue head into a sample SRAM (-50.0 ps); the worst hold is the
right spine's fill request buffer from ``u_tile4`` (-19.0 ps) and the APB
clear registers (-10.2 ps).

The tile's abstract in the top's database
-----------------------------------------

The top's database takes its tile master from the LEF that its floorplan
read, the abstract of the tile's placement stage, and keeps it through every
later stage; the routed tile's views give the later stages its Liberty
only. The two abstracts block M1 to M5 over the same x range (0 to 106.056
um), but the placement abstract from y = 1.057 to 106.403 um and the routed
one from 0.031 to 106.619 um, since the routed tile's wires reach about 1 um
nearer its bottom and top edges. The top's router was free in those two
bands.

Two scratch scripts (not committed) measured what it put there. One reads the
top's final DEF and finds the top's signal wire segments on M1 to M5 that lie
in a band of some tile: 68 segments, on ``u_tile0`` (16), ``u_tile1`` (4) and
``u_tile4`` (48). The other takes those segments into the tile's own
coordinates and compares them with the routed tile's GDS: 14 of them run
within 20 nm of the tile's metal on the same layer, for example::

    conflict net26871 u_tile4 M4 top (314.388, 110.556) tile metal within 20 nm, bbox in tile (8.305, 0.912)-(81.137, 0.936)
    conflict scan_out[1] u_tile0 M4 top (54.388, 302.988) tile metal within 20 nm, bbox in tile (1.581, 0.624)-(61.121, 0.648)
    conflict u_spine_right/net22506 u_tile4 M2 top (345.149, 216.225) tile metal within 20 nm, bbox in tile (4.927, 106.596)-(42.791, 106.614)

These are shorts or spacing violations between top nets and tile nets in the
merged GDS. Sign-off's routing check reads the database, whose abstract does
not show them, and its lvs, which would, outgrows the machine; its drc reads
the GDS in sampled windows. The cause is the abstract, not the router: the
top's frame must be built on an abstract that blocks what the routed tile
will use, or the top's master must take the routed tile's obstructions before
global routing. Run 53 is not repaired for it; the next pass builds the top on
such an abstract.

Sign-off in groups
------------------

A whole run of the top outgrows the machine (run record "Top sign-off: first
runs"), so run 53 was judged in groups, each with an out folder of its own,
with the configuration of the commit that carries this record. drc (about
four hours at the top) and lvs (over 43 GB) were left out. The groups'
verdict lines:

``--only lock,design,bench,coverage,mutants,size`` (before the layout existed;
these read the RTL and the synthesis)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  design       14 of 14 items passed, 15 s
    PASS  coverage     3 of 3 items passed, 111 s
    PASS  bench        15 of 15 items passed, 112 s
    PASS  mutants      2 of 2 items passed, 872 s
    figures: bench_throughput_pct=95.3 bench_split_throughput_pct=50 synth_cells=39692

``--only gatesim,equiv,rtl,structure,crossings,frozen,placement,macros,grid,antenna,levels,goals,faults,rebuilt``::

    PASS  structure    7 of 7 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 122 s
    N/A   antenna      the kit has no antenna rules
    PASS  gatesim      22 of 22 items passed, 308 s
    PASS  rtl          7 of 7 items passed, 341 s
    PASS  grid         7 of 7 items passed, 842 s
    PASS  placement    4 of 4 items passed, 862 s
    FAIL  crossings    1 of 8 items passed, 912 s
    OPEN  macros       18 of 19 items passed, 940 s
            fail lef/hsr_tile: 11 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on SLVTN and 6 more
    OPEN  levels       0 of 1 items passed, 0 s
            fail hsr_tile: build/signoff/hsr_tile/report.json says OPEN
    ERROR goals        0 of 1 items passed, 0 s
            error bench_throughput_pct: this run measured no figure bench_throughput_pct

The crossing entries still named the shorter register names that run 42's
netlist had matched; the final netlist's names carry their module path and
``_reg`` (``u_apb.request_toggle_reg``), and the drafts in the out folder's
crossings/unlisted.toml gave them. With the entries renamed,
``--only crossings`` passes::

    PASS  crossings    8 of 8 items passed, 195 s

The goals item needs the bench's figure, which that group did not run;
``--only bench,goals`` passes::

    PASS  bench        15 of 15 items passed, 120 s
    PASS  goals        1 of 1 items passed, 0 s

``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,power,ir``::

    OPEN  electrical   7 of 13 items passed, 1768 s
            fail slew/func/SS: 58 pins over; worst u_spine_right/pair_issued_out[10]_reg/D 0.6753 ns (at most 0.32), u_spine_right/pair_issued_out[9]_reg/D 0.5365 ns (at most 0.32)
            fail slew/func/TT: 37 pins over; fail slew/func/FF: 42 pins over (the same in shift)
    PASS  parasitics   3 of 3 items passed, 1771 s
    OPEN  slack        31 of 36 items passed, 1771 s
            fail setup/func/SS: -0.1161 ns (at least 0), scan_in[15] to u_tile7/scan_in[1]; 102 of 23437 endpoints miss, by 1.598 ns in all
            fail hold/func/TT: -0.007671 ns (at least 0), u_tile4/fill_req_buffer to u_spine_right/fill_req_buffer_out[0]_reg/D; 2 of 23398 endpoints miss, by 0.00995 ns in all
            fail hold/func/FF: -0.019047 ns (at least 0), u_tile4/fill_req_buffer to u_spine_right/fill_req_buffer_out[0]_reg/D; 294 of 23398 endpoints miss, by 1.717 ns in all
            (hold the same in shift)
    PASS  corners      11 of 11 items passed, 1771 s
    PASS  power        4 of 4 items passed, 1970 s
    PASS  constrained  19 of 19 items passed, 2703 s
    OPEN  clocks       11 of 16 items passed, 2703 s
            fail port_skew/func/SS/core_clk: 0.052634 ns (at most 0.04444), u_vis/vis_data[113]_reg/CLK at 0.5765, mean 0.5238; 62 of 787 port registers over
            fail slew/func/TT: 88.536 ps (at most 60), u_apb_core/tests_low[15]_reg/CLK; 2 of 8978 pins over
            (port skew likewise at TT, 52.7 ps, and FF, 53.7 ps; slew the same in shift)
    PASS  exceptions   3 of 3 items passed, 2703 s
    PASS  sdc          21 of 21 items passed, 2704 s

Against run 42, setup went from -209.3 ps (783 endpoints, 32.5 ns in all) to
-116.1 ps (102 endpoints, 1.6 ns), hold at FF from -26.9 ps (409 endpoints)
to -19.0 ps (294), slew misses at SS from 81 to 58 pins, and the port
registers' spread from 58.2 to 52.6 ps. The worst setup paths are the scan
inputs into the far tiles in func, where each scan port has 40% of the cycle
outside and the pins stand on the die's left edge; the worst hold path is a
tile output into the right spine.

The project's layout targets on run 53's final database pass (utilisation
53.6% over the L, four plain channels of 0.012 um, SLVT 5.9% of 60,487
cells, every pin on its side); its clock check fails on the tile Liberty's
241.7 ps of insertion, and reads the eight tiles' flops at 517.8 to 550.3 ps
from the top's clock port (32.5 ps of spread).

``--only routing``::

    OPEN  routing      4 of 12 items passed, 3611 s
            fail rules/Lef58EolKeepOut/M2: 45 ... inst:u_hub/u_prim_in.skid_record[250]_reg and u_hub/net36511 at 235.441 248.778 um ...
            fail rules/Lef58SpacingEndOfLine/M2: 6, Metal_Spacing/M2: 4, M3: 16, M6: 1, Short/M2: 4, Short/M3: 3
            fail shorts: 7 shorts: u_spine_upper/net25603 to u_spine_upper/net25810 on M2 at 140.823 339.039 um, u_hub/_17756_ to u_hub/_18219_ on M2 at 159.705 150.237 um, tile_evict_data[1331] to u_spine_right/net25565 on M2 at 371.124 132.921 um, u_spine_right/_1170_ to u_spine_right/net25323 on M2 at 402.246 132.147 um, VDD to u_vis/net22174 on M3 at 60.928 139.590 um and 2 more
    figures: wire_length_um=1.3157e+06

These are the router's 87 markers less its rechecks; the check reads the
database, whose tile abstract does not hold the edge bands above.

The same group's drop check, last::

    OPEN  ir           0 of 2 items passed, 4107 s
            fail drop/VDD: 2.3316 % (at most 2), 16.3 mV at u_hub/u_summary.u_summary_ram0.u_macro (186.97, 154.32)
            fail drop/VSS: 2.0467 % (at most 2), 14.3 mV at u_hub/u_summary.u_summary_ram0.u_macro (186.97, 154.32)
            note: static, with ideal supplies: VDD over its 48 pin shapes on M9; VSS over its 48 pin shapes on M9
    figures: power_mw=190.22 period_ns=0.8888 setup_slack_ns=-0.1161 hold_slack_ns=-0.019047 timed_endpoints=47740 exceptions=12 excepted_endpoints=788 max_delays_ns=10.889

On the same grid, run 42 had read 3.67% and 2.82% at the hub's other summary
SRAM; each tile now counts with the 9.84 mW of its own run (run 42's: 11.64
mW). The grid near the hub's SRAMs still misses the 2% of the top.

Flat timing
-----------

``make flat-timing`` with the top's netlist and parasitics from the timing
group's out folder and the tile's from its whole run on run 52 timed 457,736
cells flat. The first attempt was stopped by the memory guard (a shell loop,
not committed) beside the timing group, after its func SS run had ended; the
second ran all four::

    mode   corner check     WNS ps     TNS ps  failing  worst ps  into a tile        out of a tile        cells    s
    func   SS     setup     -195.8   -44484.8     1472    -195.8  -195.8 (u_tile7)   -153.1 (u_tile6)    457736  556
    func   FF     hold       -29.4    -2143.5      446     -29.4  61.2 (u_tile2)     -29.4 (u_tile4)     457736  591
    shift  SS     setup        0.0        0.0        0    1404.4  4945.1 (u_tile7)   5313.6 (u_tile6)    457736  486
    shift  FF     hold       -29.4    -2143.5      446     -29.4  61.2 (u_tile2)     -29.4 (u_tile4)     457736  553
    flat timing: FAIL

Run 42 with the tile of run 40 had read -308.9 ps and -43.9 ps. The worst
setup path now crosses into a tile (``scan_in[15]`` into ``u_tile7``'s
chain), and the worst hold path out of one (``u_tile4``'s
``fill_req_buffer`` into the right spine), 10.4 ps worse than sign-off's
slack check reads it through the tile's Liberty.

lvs, tried again
----------------

``signoff run --only lvs`` on run 53's GDS ran beside the next pass's
placement (about 6 GB) with the rest of the machine free. It ended in 1,077 s
and held about 22 GB at its peak (a shell loop, not committed, logged the
machine's free memory every five seconds)::

    OPEN  lvs          6 of 7 items passed, 1077 s
            fail shorts: 9 shorts: net39517 to scan_out[1] to scan_out[4] to the inside of u_tile0, scan_out[7] to the inside of u_tile1, VDD to u_vis/net20466 to u_vis/net22174, u_hub/_17756_ to u_hub/_18219_, u_spine_upper/net25603 to u_spine_upper/net25810 and 4 more
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: hsr_tile

The GDS carries every wire and cell of the database, and none of its 63,666
nets is open. Two of the shorts join top nets to metal inside ``u_tile0`` and
``u_tile1``, where the edge bands above let the top's wires run over the
tiles' own; the others are the router's shorts that the routing check lists.
On run 42 lvs had been stopped at 43.4 GB beside placement runs, and a try
on run 53 after that pass's last commit was stopped by hand at 16 minutes
(22.2 GB) when the session closed. This run shows that lvs of the top fits
the machine when nothing large runs beside it.

What is left
------------

- The top's frame on an abstract that blocks what the routed tile uses, so
  that the top's wires keep off the tiles' edge bands; then its routing
  again.
- The scan inputs into the far tiles in func, and the tile output into the
  right spine at FF.
- The top's routing markers (79 and 7 shorts after four rounds), its grid at
  the hub's SRAMs, its port registers' spread and the spine's slew misses.
- drc of the top's GDS, which no run on this machine has finished, and lvs
  on a GDS without the edge-band shorts.
