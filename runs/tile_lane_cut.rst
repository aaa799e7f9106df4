Tile: the lane mapping in the RTL and the register file as a column
===================================================================

Runs 84 to 86 left the tile with 159 router markers and 47 shorts, 23 lvs
shorts and -208.4 ps of setup, nearly all of it in one 20 x 20 um window of
the register file's strip, where the read multiplexers packed 444 to 548
signal pins into each 5 um bin. Those multiplexers selected among 32 entries
for each of the four read ports, although at LANES = 4 a lane only ever reads
the eight entries 4w + l. The units are kept as modules for the floorplan, so
synthesis could not see that the low sample bits at a read port are the lane
number.

The RTL now takes that mapping at LANES = 4 (commit 4546b43). Each register
file entry has one write source and compares only the word bits, each read
port selects among its eight entries, and each lane takes its first values and
its forward from its own position alone. LANES = 3 and 5 keep the general
form. The tile's bench, coverage and mutants pass on it (30 of 30 and 19 of 20
mutants caught, survivor 101 as before). The top's bench, coverage and
mutants pass too, with 29 of 30 and 18 of 20 caught and survivors 28, 90 and
105 as before, and the four mutant proofs pass. These ran from a scratch
clone of the same RTL under ``signoff run --only``.

===========================  ===============  ============
synthesis, cells             before (run 84)  run 87
===========================  ===============  ============
``hsr_sample_regs``          13,789           4,037
``hsr_lane``, each           2,296            1,524-1,558
tile                         46,980           34,305
tile, area                   5,670 um²        4,398 um²
===========================  ===============  ============

Run 87: the strip
-----------------

Run 87 is the tile's floorplan and placement of the new netlist through make
at commit 4546b43. The floorplan script sized the core at 52% and kept the
register file's region as a strip along the bottom of the core::

    core 92.448 x 92.340 um for 4398.3 um2 of cells and about 1368 taps, 52.0% used
    register file: 4069 cells and 768 at its ports, 713.7 um2 (809.0 um2 with 1 sites of padding), region 15.12 um high, 16% of the core
    summary stage 3_place wns_ps -31.6 tns_ps -723.7 setup_slack_ps -31.6 hold_slack_ps -5.3 cells 33931

Every failing path was an evict output::

    u_ctrl/evict_data[170]_reg/QN (DFFHQNx1_ASAP7_75t_L)     57.9   57.9
    u_ctrl/_0959_/Y (INVx1_ASAP7_75t_R)           7.3 fF     63.4  121.3
    ...
    evict_data[170] (out)                                          193.4
    slack (VIOLATED)                                               -31.6

The fill and evict pin registers belong to the region, because the placer
keeps other cells out of a region. The strip was 15.12 um high while the fill
and evict pins take 49 um of the left edge, so ``evict_data[170]_reg`` sat at
y = 2.7 um with its pin at y = 39.7 um, and its inverter drove that wire. The
run was stopped in the clock stage.

Run 88: the column
------------------

The region is now a column against the pin edge, from the bottom of the core
to the top of the fill and evict pins, with the lanes on its right (commit
d73b102). This is where the specification's floorplan puts it. Its width gives
it the same density as before. Run 88 is the tile from its floorplan through
make at that commit, with the router pinned to eight threads::

    register file: 4069 cells and 768 at its ports, 713.7 um2 (809.0 um2 with 1 sites of padding), region 25.06 x 55.35 um, 16% of the core
    summary stage 3_place wns_ps -25.5 tns_ps -25.5 setup_slack_ps -25.5 hold_slack_ps -5.1 cells 33887
    summary stage 3_scan wns_ps -80.9 tns_ps -690.9 setup_slack_ps -80.9 hold_slack_ps -0.2 cells 34154
    clock core_clk at SS: insertion 168.1 ps from the port loads (port 53.5 ps), spread 35.7 ps over 6576 sinks
    summary stage 4_cts wns_ps -52.0 tns_ps -632.7 setup_slack_ps -52.0 hold_slack_ps 1.7 cells 36661
    summary stage 5_1_grt wns_ps -14.0 tns_ps -238.4 setup_slack_ps -14.0 hold_slack_ps -5.0 cells 36656
    [INFO DRT-0199]   Number of violations = 56.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    summary stage 6_final wns_ps -15.2 tns_ps -149.8 setup_slack_ps -15.2 hold_slack_ps -2.0 cells 36656

Global routing used 31.6% of the resources with no overflow (235,993 um of
wire). The router reached no marker after five rounds in 19.5 minutes, at a
peak of 12.7 GB, where run 84's router had 28,548 markers after its first
round and 159 after ten. Every failing path after the clock stage and after
global routing is a port path against its 700 ps budget: fill data whose hold
buffers for the FF corner cost it setup at SS, the pair bus into the arrival
gate's enables, and after routing the evict outputs. Every register path
inside the tile meets, the control block's evict path among them (-208.4 ps in
run 84).

==========================  ===============  ===============
figure                      run 84           run 88
==========================  ===============  ===============
core                        104.976 x        92.448 x
                            105.300 um       92.340 um
region                      strip, 31%       column, 16%
setup after routing (SS)    -208.4 ps        -15.2 ps
TNS                         -16,366 ps       -149.8 ps
hold (FF)                   -16.5 ps         -2.0 ps
router markers              159              0
router time                 41 min, 12 thr.  19.5 min, 8 thr.
==========================  ===============  ===============

The figures after routing are the final stage's, on extracted parasitics,
with no routed repair. The tile's sign-off has not run on run 88 yet. The
port budgets are the project's own and are derived again from the top's
measured boundary paths in the specification's Timing budgets section; the
remaining port misses are judged against those.

Run 89: the routed repair
-------------------------

Run 89 is the tile from its floorplan through make at commit fcf20c4, with
the port budgets per interface of commit cdf3c82 and the routed repair on.
The repair stage first failed on run 88's routed tile: it routed the nets it
had touched against the other nets' wires and overflowed 323 edges
(GRT-0116). Since every wire is routed again anyway, the stage now removes
every wire before its global route, which then routes the whole block, and
goes on past what overflow is left for the router to clear (9 edges on run
88's tile, none on run 89's)::

    summary stage 3_place wns_ps 0.0 tns_ps 0.0 setup_slack_ps 16.4 hold_slack_ps -5.2 cells 33938
    summary stage 4_cts wns_ps -45.2 tns_ps -605.2 setup_slack_ps -45.2 hold_slack_ps -14.6 cells 36576
    summary stage 5_1_grt wns_ps -14.2 tns_ps -415.0 setup_slack_ps -14.2 hold_slack_ps -18.9 cells 36703
    [INFO DRT-0199]   Number of violations = 0.
    summary stage 5_2_routed wns_ps -13.0 tns_ps -224.9 setup_slack_ps -13.0 hold_slack_ps -19.9 cells 36703

At the 15 ps hold margin that the top uses, the repair found 4,280 endpoints
within the margin and put in 1,387 hold buffers. After routing again the tile
read -125.0 ps (TNS -3,249.3 ps) and -20.9 ps of hold. The worst path was an
evict output register whose output net also took a hold buffer's long wire
(16.1 fF, 212 ps of slew). At the flow's 5 ps margin (commit 22e74a8) the
repair put in 55 hold buffers, the router reached no marker, and the stage
ended at -15.4 ps (TNS -354.0 ps) and -20.3 ps of hold, about where it
started.

The tile's sign-off ran on this database at commit 22e74a8 (``make
signoff-step-tile_signoff``, 09:03 to 09:09, with the layout, clock and scan
shift checks after it)::

    FAIL  electrical   ... nothing fails under the pending row hsr_tile:electrical: remove the row
    OPEN  slack
    FAIL  lvs          ... nothing fails under the pending row hsr_tile:lvs: remove the row
    FAIL  routing      ... nothing fails under the pending row hsr_tile:routing: remove the row
    FAIL  clocks       ... nothing fails under the pending row hsr_tile:clocks: remove the row
    PASS  drc          3 of 3 items passed, 334 s
    fail setup/func/SS: -0.017371 ns (at least 0), pair_valid to u_pair_buffer/u_arrive_gate/u_icg_copy24/ENA; 53 of 13539 endpoints miss
    fail output_setup/func/SS: -0.000567 ns (at least 0), u_ctrl/evict_data[29]_reg/QN to evict_data[29]; 1 of 280 endpoints miss
    fail hold/func/FF: -0.018348 ns (at least 0), core_rst_n to rst_n_reg/D; 84 of 13539 endpoints miss
    SIGNOFF FAIL hsr_tile (not signed off): 22 passed; failed: routing, lvs, clocks, electrical; open: slack

Routing, lvs, clock-pin slew and every electrical item now pass, and the
verdict is FAIL only because their pending rows had nothing left under them.
What is left is timing at the ports. ``pair_valid`` reaches 24 and more copies
of the pair slots' arrival gate through one buffer, and a gate's clock pin is
clocked about 57 ps before the mean register, so the enable missed against the
700 ps budget of the whole pair bus. The reset and fill inputs miss hold at FF
against minimum delays of 0 ps. The layout targets (51.9%, region 16%, SLVT
3.8%, 821 pins on the left edge), the clock targets (insertion 154.9 ps) and
the scan shift (two chains of 3,288) pass.

=============================  ============  ===========  ==================
figure                         run 84        run 88       run 89
=============================  ============  ===========  ==================
setup at SS                    -208.4 ps     -15.2 ps     -17.4 ps
hold at FF                     -17.3 ps      -2.0 ps      -18.3 ps
router markers                 159           0            0
lvs shorts                     23            not run      0
clock-pin slew at TT           73.6 ps       not run      within 60 ps
slew pins at SS                823           not run      0
die                            11,512.8 um²  8,940.5 um²  8,940.5 um²
=============================  ============  ===========  ==================

Run 84's and run 89's figures are the sign-off's, run 88's the final stage's.
The budgets were then split by group of ports (commits 97f79f6 and a8d89e3,
specification, Tile port budgets), so that ``pair_valid`` and the other pair
controls are budgeted at what the top needs.

Run 91: budgets per group of ports
----------------------------------

Run 91 is the tile from its floorplan through make at commit a8d89e3, 09:53
to 10:42, with the port budgets per group of ports and minimum input delays
of 0 ps::

    summary stage 3_place wns_ps 0.0 tns_ps 0.0 setup_slack_ps 0.4 hold_slack_ps -5.2 cells 33902
    summary stage 4_cts wns_ps -46.9 tns_ps -2392.0 setup_slack_ps -46.9 hold_slack_ps -4.7 cells 36672
    summary stage 5_1_grt wns_ps -12.8 tns_ps -106.0 setup_slack_ps -12.8 hold_slack_ps -10.8 cells 36744
    [INFO DRT-0199]   Number of violations = 0.
    summary stage 5_2_routed wns_ps -12.6 tns_ps -46.4 setup_slack_ps -12.6 hold_slack_ps -11.0 cells 36744
    summary stage 5_2_eco wns_ps -16.9 tns_ps -125.9 setup_slack_ps -16.9 hold_slack_ps -9.7 cells 36831

The router reached no marker after five rounds in 15.3 minutes, and again
after the routed repair, which put in 42 hold buffers. The tile's sign-off and
the own checks ran at commit 3aef89a (``make signoff-step-tile_layout
signoff-step-tile_clocks signoff-step-scan_shift``, 10:44 to 10:50)::

    fail setup/func/SS: -0.017217 ns (at least 0), pair_record[148] to u_pair_buffer/arrive_entry[148]_reg/D; 49 of 13539 endpoints miss, by 0.21 ns in all
    fail hold/func/FF: -0.006149 ns (at least 0), core_rst_n to rst_n_reg/D; 17 of 13539 endpoints miss, by 0.03238 ns in all
    SIGNOFF FAIL hsr_tile (not signed off): 22 passed; failed: routing, lvs, clocks, electrical; open: slack

As in run 89, routing, lvs, clocks and electrical fail only on their pending
rows, which had nothing left under them and were then removed. Run again on
the same database with the rows removed (``signoff run --only
slack,routing,lvs,clocks,electrical``), those four pass and slack stays open,
so with the other 22 checks the tile's sign-off stands at SIGNOFF OPEN, with
slack its only open item. No path
from ``pair_valid`` is among the five worst any more, every output meets, and
hold meets at TT and SS. The worst setup path is a pair record input that
carries two hold buffers (78 ps at SS) in front of its pin register, put in
for the FF corner against a minimum input delay of 0 ps. The next four run
inside the tile, from the pair slot's column register through a BUFx3 that
drives ten loads (134 ps) into the setup unit's first-stage sums, and miss by
up to 16.9 ps, which the routed repair did not recover. The report lists only
the five worst of the 49 failing endpoints. The worst hold path is the reset input, whose
pin register has 111.8 ps of setup room at SS against the 750 ps budget, which
leaves the repair no room for its hold buffer. Both are the price of minimum
input delays that the top never comes near: the earliest pair and fill data
that flat timing of run 84 found at FF came 46.9 ps after the tile's mean
register clock. The next step is to measure the top's earliest arrival at
every tile pin, including those behind the tile's hold buffers and the scan
and reset pins, and set the minimum budgets from it. The layout targets
(51.9%, region 16%, SLVT 4.1%), the clock targets (insertion 157.4 ps) and
the scan shift (two chains of 3,288, 6,616 bits) pass.

=============================  ============  ===========
figure                         run 89        run 91
=============================  ============  ===========
setup at SS                    -17.4 ps      -17.2 ps
endpoints, TNS                 53, 441 ps    49, 210 ps
hold at FF                     -18.3 ps      -6.1 ps
endpoints, total               84, 309 ps    17, 32 ps
router markers                 0             0
cell area                      5,227.6 um²   5,238.9 um²
=============================  ============  ===========
