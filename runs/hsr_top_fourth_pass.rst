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
