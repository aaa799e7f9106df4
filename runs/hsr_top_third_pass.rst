Top: third pass, frame and a trial of its clock stage
=====================================================

The tile's third pass (run 46) sized its core from the netlist whose flops
carry their registers' names: 104.976 x 105.300 um, about 1% larger each way
than the tile that runs 38 to 42 were built on. The top's floorplan follows
the tile's outline, so its frame was built again, and a trial took it through
the clock stage and global routing with the repair order that the flow now
uses.

Frame on the tile's early views (runs 48 and 50)
------------------------------------------------

The flow now builds the top's floorplan, placement and scan on tile views of
an early tile stage (``TILE_VIEW_STAGE``, placement by default, in
build/hsr_tile/views_frame), since the tile's outline and pins are fixed at
its floorplan, and reads the routed tile's views from the clock stage on. Run
48 used the views of run 44's placement, run 50 those of run 46's; the two
tiles have the same outline and pins. The synthesis is the renamed one (every
flop named after its register). The floorplan stage's lines, the same in both::

    box 518.40 um, notch 259.20 um, L core 199319 um2 for 5373 um2 of cells, 101279 um2 of macros and about 20056 taps, 53.8% used
    arms: spine 42.77 um wide, spine stage 43.19 um, channel 0.012 um

On run 50, the shift simulation passed through the top's chains (4,409,
4,408 and 147 flops) and the 16 links to the tiles' chains
(``make hsr_top-scan-shift``).

Run 42's floorplan had read a 514.08 um box, 53.7% used, and a 0.036 um
channel. The L-shaped die is 518.40² - 259.20² = 201,553.9 um².

========  ===================  ===================  =========
run       placement (WNS/TNS)  scan (WNS/TNS)       scan hold
========  ===================  ===================  =========
48        -1.2 / -2.1 ps       -1.1 / -3.2 ps       -8.1 ps
50        -1.0 / -2.6 ps       -2.9 / -13.9 ps      -8.6 ps
========  ===================  ===================  =========

Run 48's floorplan and placement stamps were renamed by hand to the keys of
a later commit whose only change to their inputs was the tile's placement
padding procedure in flow/lib/floorplan.tcl, which does nothing at the top
(the top sets no padding); its scan stage then ran through make.

Clock stage and global routing, a trial (run 49)
------------------------------------------------

Run 48's scan database went through the clock stage and global routing of
commit 85e03ef, run directly in a scratch folder, against tile views written
from run 46's global-route database (its Liberty gave 240.4 ps of clock
insertion at SS), since the routed tile did not exist yet. Its figures only
show what the new order does; the top's next pass builds on the routed tile's
views.

The clock stage balanced the top's registers to the tiles' flops through
that insertion in seven rounds::

    balance round 6: top registers 608.5 ps, tile flops 623.3 ps
    clock core_clk at SS: insertion 623.6 ps from the port loads (port 62.2 ps), spread 493.3 ps over 8995 sinks
    summary stage 4_cts wns_ps -123.3 tns_ps -13395.3 setup_slack_ps -123.3 hold_slack_ps 2.2 cells 56750 cell_area_um2 109707.7 core_area_um2 266503.7

Global routing, with timing repair on the first global routes and a second
global route from the start (run 42 had no timing repair after its tree,
because repair in the incremental global route stopped with GRT-0228)::

    summary stage 5_1_grt_before_repair wns_ps -579.9 tns_ps -302520.2 setup_slack_ps -579.9 hold_slack_ps -47.9 cells 56750 cell_area_um2 109707.7 core_area_um2 266503.7
    summary stage 5_1_grt wns_ps -125.5 tns_ps -42859.6 setup_slack_ps -125.5 hold_slack_ps -30.8 cells 59082 cell_area_um2 110081.2 core_area_um2 266503.7

No GRT error, no overflow. The worst endpoints after repair (a scratch
report on the global routes)::

    u_tile7/scan_in[1] (hsr_tile)        1301.5 1427.0 -125.5 (VIOLATED)
    u_vis/vis_data[48]_reg/D (SDFHx1_ASAP7_75t_L) 1403.3 1511.2 -107.9 (VIOLATED)
    u_apb/wdata_q[5]_reg/SE (SDFHx1_ASAP7_75t_L)  845.0  951.3 -106.3 (VIOLATED)
    u_hub/u_dispatch.bus_pair_record[252]_reg/D (SDFHx1_ASAP7_75t_L)  455.9  425.2  -30.8 (VIOLATED)

The scan input of a far tile and the visibility outputs lead setup; the
``scan_en`` path into the APB domain is the flow's own (``scan_en`` is left
free in the flow and held at 0 by sign-off in func); hold leads in the hub's
dispatch registers.

Clock stage on the routed tile's views (run 51)
-----------------------------------------------

Run 50 went on through make to the clock stage, now against the views of the
routed tile (run 46's final database; its Liberty gives 241.8 ps of
insertion at SS). The stage's lines::

    balance round 6: top registers 599.0 ps, tile flops 599.2 ps
    summary stage 4_cts wns_ps -289.4 tns_ps -23114.3 setup_slack_ps -289.4 hold_slack_ps 0.7 cells 57735 cell_area_um2 109763.3 core_area_um2 266503.7

Its worst endpoints on placement estimates (a scratch report) are the
tiles' ``scan_en`` pins (down to -317.6 ps at u_tile7) and ``scan_en`` into
the APB registers' scan enables (-216.8 ps): ``scan_en`` is left free in the
flow, so that shift paths get hold repair, and sign-off holds it at 0 in
func. Its global routing stage, through make::

    summary stage 5_1_grt_before_repair wns_ps -372.0 tns_ps -245005.9 setup_slack_ps -372.0 hold_slack_ps -23.0 cells 57735 cell_area_um2 109763.3 core_area_um2 266503.7
    summary stage 5_1_grt wns_ps -436.8 tns_ps -118199.8 setup_slack_ps -436.8 hold_slack_ps -69.6 cells 59707 cell_area_um2 110079.7 core_area_um2 266503.7

The worst setup endpoints after it are again the tiles' ``scan_en`` pins
(-436.9 ps at u_tile7) and ``scan_en`` into the APB scan enables (-204.8
ps), and hold leads in the hub's dispatch registers (-69.6 ps at
``u_hub/u_dispatch.bus_pair_record[166]``), worse than before the repair:
the second global route does not keep the routes that the repair was timed
on. The top's next pass needs ``scan_en`` bounded in the flow's constraints
and hold repair on the final global routes.
