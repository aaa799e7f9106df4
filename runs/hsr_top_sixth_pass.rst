Top: sixth pass, on the tile with the deeper clock tree
=======================================================

Run 69 rebuilt the top from synthesis with ``make hsr_top-final`` and the
flow of commit 00ec0f6, against the routed tile of run 68 (run record "Tile:
fourth pass"), in an empty build folder on a new machine of the same kind.
Its flow is run 56's; what changed is the tile under it, whose Liberty at SS
now gives clock tree paths of 111.2 to 189.4 ps, where run 52's gave up to
241.7 ps. The synthesised netlist has the same SHA-256 as runs 53 and 56
(prefix 25bb5a986c78).

Frame
-----

The pins came out as run 56's: 363 on the left edge, 284 on the bottom
edge, 133 and 128 on the notch's edges. Each stage's summary line::

    summary stage 2_floorplan wns_ps 0.0 tns_ps 0.0 hold_slack_ps -17.3 cells 39986
    summary stage 3_place wns_ps -100.0 tns_ps -580.9 hold_slack_ps -13.0 cells 45109
    summary stage 3_scan wns_ps -99.9 tns_ps -569.4 hold_slack_ps -8.0 cells 45660

``make hsr_top-scan-shift`` passes (chains of 4,409, 4,408 and 147 flops and
the 16 tile links, 9,360 bits shifted through). The layout targets pass on
the scan database: utilisation 53.6% over the L, plain channels of 0.012 um,
SLVT 1.8% of 45,643 cells, and every pin on its side.

Clock stage
-----------

::

    balance round 0: top registers 461.7 ps, tile flops 544.2 ps
    balance round 3: top registers 536.9 ps, tile flops 542.2 ps
    clock core_clk at SS: insertion 599.5 ps from the port loads (port 8.9 ps), spread 416.0 ps over 8995 sinks
    summary stage 4_cts wns_ps -14.4 tns_ps -110.9 hold_slack_ps -3.2 cells 58034

Run 56 had read -71.9 ps (-166.5 ps in all) with an insertion of 672.2 ps,
balancing its registers to tile flops at 599.6 ps in five rounds; the
tiles' flops now sit 57 ps earlier, the balance took three rounds, and the
top's tree is 73 ps shorter. The worst path is
now ``depth_st_ready`` into ``u_vis/depth_st_data[90]`` at -14.4 ps.

Global routing
--------------

The stage ran as run 56's second start did (mode 3, hold margin 5 ps), in
1 hour 16 minutes (run 56: 1 hour 40 minutes); each of its three global routes needed extra iterations
and ended with no overflow, and no antenna violation was found::

    summary stage 5_1_grt_before_repair wns_ps -237.7 tns_ps -51666.1 hold_slack_ps -58.7 cells 58034
    summary stage 5_1_grt_second_route  wns_ps -103.6 tns_ps -17702.6 hold_slack_ps -57.6 cells 60710
    summary stage 5_1_grt               wns_ps -203.3 tns_ps -16358.1 hold_slack_ps -36.6 cells 61722

Both setup repairs ended with setup met on the routes they were timed on
(+0.138 and +0.093 ns in the resizer's table); the hold repairs inserted 92
and then 685 buffers, the first stopping at -26.5 ps on a memory's write
data (RSZ-0064), the second meeting its margin. Each global route from the
start then undid part of the repair before it, as run 51 had shown. After
the third route, the five worst paths in the stage's report (-203.3 to
-195.5 ps) all run from ``u_spine_right/evict_valid_out`` into the write
data of ``u_store/u_sample_ram0``; on it, a buffer that setup repair had
cloned (``clone40370``, BUFx8, at the top level) drives 23 pins within 30 um
of one another and reads 337.6 ps of delay, on 23.3 fF. Other paths in the
report read less: the APB core's ``u_apb/request_index[1]`` into ``u_apb_core/pair_sums[8]``
(-36.9 ps) and ``u_store/port_depths[39]`` into ``u_sample_ram3`` (-36.6
ps). Against run 56 (-111.4 ps, -7,941 ps in all, hold -33.7 ps) the worst
path is worse by 92 ps and the sum by twice as much, though the clock stage
had started 57 ps better.

The repairs on the first two routes are lost to the route after them; a
repair on the last routes in an incremental global route (mode 1) stopped
with GRT-0228 at the top on run 42, and a routed repair stage is what the
top lacks.

Detailed routing
----------------

The router ran rounds 0 to 3 on eleven threads, from 16:57 to 18:27, with
a peak of 27.0 GB::

    [INFO DRT-0199]   Number of violations = 17139.
    [INFO DRT-0199]   Number of violations = 2807.
    [INFO DRT-0199]   Number of violations = 1845.
    [INFO DRT-0199]   Number of violations = 85.
    detailed route: 85 DRC markers, 0 signal nets without wires

Run 53 had ended at 87. The 85 markers are end-of-line keep-out and
spacing (41, most on M2), metal spacing (20, most on M3), shorts (13) and
the router's rechecks (14); by the nets they name, 29 lie between top-level
nets, 23 in the upper spine, 14 in the right spine, 11 in ``u_vis`` and 9 in
``u_store``.

Final stage
-----------

The final stage (18:27 to 18:44) extracted the routed top and streamed the
GDS with the routed tile's GDS (3,063,938 instances)::

    clock core_clk at SS: insertion 578.8 ps from the port loads (port 6.8 ps), spread 411.8 ps over 8995 sinks
    summary stage 6_final wns_ps -255.7 tns_ps -25352.9 hold_slack_ps -14.8 cells 61722

The five worst paths of the report again run from
``u_spine_right/evict_valid_out`` into ``u_store/u_sample_ram0``'s write
data (-255.7 to -245.6 ps), where the cloned buffer ``clone40370`` now reads
402.3 ps on 22.5 fF; why that one cell is so slow has not been traced. The
report's next paths read -14.8 ps (``u_hub/u_dispatch.bus_pair_record[163]``
into ``[155]``) and -10.6 ps (``vis_ready``). Hold at FF is -14.8 ps, against
run 53's -19.0 ps. The layout targets pass on the final database
(utilisation 53.6% over the L, plain channels of 0.012 um, SLVT 4.9% of
61,705 cells, every pin on its side).

Sign-off's lvs alone (``signoff run signoff/hsr_top.toml --only lvs``, 1,110
s, beside the CI run) on run 69's GDS::

    OPEN  lvs          6 of 7 items passed, 1110 s
            fail shorts: 6 shorts: VDD to net28614 to scan_enable_0_88 to u_spine_right/_0968_, VSS to u_vis/net21901, u_store/_05557_ to u_vis/net21201 to u_vis/net21908, u_spine_upper/net25904 to u_spine_upper/net26088, u_spine_upper/_1220_ to u_spine_upper/net26050 and 1 more

None of the six joins top metal to a tile, where run 53's GDS had three such
shorts in the tiles' edge bands; no net is open. The project's clock targets
pass on the final database (the tile Liberty's insertion 183.2 ps against
200 ps; the tiles' flops at 444.4 to 505.5 ps from the top's port). No other
sign-off group had run on run 69 when this record was written.

What is left
------------

- Sign-off on run 69: routing and macros, the timing group, the logic
  group and flat timing, then drc.
- A routed repair stage for the top: the repairs on the first two global
  routes are lost to the route after them, and the worst path of the final
  database runs through a buffer that setup repair cloned there.
