Tile: minimum input delays and the routed repair
================================================

Run 93: make signoff from an empty folder
-----------------------------------------

The build folder was empty: the cache that held run 91's and run 92's
databases had not survived. Run 93 is ``make signoff`` at commit dca229f in
one start, from 21:55. The tile's
build repeats run 91's inputs; it did not repeat run 91's figures to the
digit, since placement does not repeat exactly. Each stage's summary, from
its log::

    summary stage 3_place wns_ps 0.0 tns_ps 0.0 setup_slack_ps 0.4 hold_slack_ps -5.2 cells 33902
    summary stage 3_scan wns_ps -25.3 tns_ps -44.0 setup_slack_ps -25.3 hold_slack_ps -0.2 cells 34170
    clock core_clk at SS: insertion 168.3 ps from the port loads (port 53.9 ps), spread 27.6 ps over 6576 sinks
    summary stage 4_cts wns_ps -45.2 tns_ps -2228.9 setup_slack_ps -45.2 hold_slack_ps -5.4 cells 36672
    summary stage 5_1_grt wns_ps -8.3 tns_ps -76.5 setup_slack_ps -8.3 hold_slack_ps -14.5 cells 36695
    [INFO DRT-0199]   Number of violations = 0.
    summary stage 5_2_routed wns_ps -9.7 tns_ps -27.0 setup_slack_ps -9.7 hold_slack_ps -12.1 cells 36695
    summary stage 5_2_eco wns_ps -6.9 tns_ps -19.7 setup_slack_ps -6.9 hold_slack_ps -9.6 cells 36758

The tile's build ended at 23:45 and its sign-off at 00:06, beside the top's
build::

    OPEN  slack        27 of 30 items passed, 264 s
            fail setup/func/SS: -0.012289 ns (at least 0), fill_data[81] to u_ctrl/fill_beat_data[81]_reg/D; 31 of 13539 endpoints miss, by 0.09147 ns in all
            fail hold/func/FF: -0.005977 ns (at least 0), pair_record[162] to u_pair_buffer/arrive_entry[162]_reg/D; 17 of 13539 endpoints miss, by 0.03431 ns in all
            fail hold/shift/FF: -0.005977 ns (at least 0), (the same)
    SIGNOFF OPEN hsr_tile (not signed off): 26 passed; open: slack

Every other check passes, and the tile's layout, clock and scan-shift checks
pass. As in run 91, the misses are at the inputs.

Where the hold buffers go
~~~~~~~~~~~~~~~~~~~~~~~~~

The clock stage's hold repair put in 1,873 buffers and took setup from +1.5
ps to -45.2 ps. Tracing each hold buffer back through buffers to its source
on the clock stage's database, 925 of them sit on paths from the pair and
fill inputs (469 ``pair_record``, 397 ``fill_data``, 59 others), and 946 on
register outputs, nearly all on scan paths into SI pins.

An input's budget counts from a reference register clocked at the mean
arrival, and the reference and the pin register each take their own derate.
On run 93's tile the reference is a register behind a clock gate's copy
(192.8 ps at SS, late), while the fill and pair pin registers hang on the
ungated branch (161.7 ps at SS, early, for ``fill_beat_data[81]``). At FF the
order turns: the reference sits at 112.9 ps, early, and the pin registers at
133 to 143 ps, late. So an input with a minimum of 0 ps needs 20 to 30 ps of
buffers at FF, and those buffers cost it 40 to 80 ps at SS, which its
maximum budget does not leave. ``fill_data[81]`` above carries one hold buffer
of 48.3 ps.

The minimum input delay
~~~~~~~~~~~~~~~~~~~~~~~

The pair, fill and reset inputs take a minimum of 20 ps from commit
b7e9312 on (specification, Tile port budgets): each is launched
by a register of the top and reaches the tile through the top's buffers, and
flat timing of run 84 found the earliest direct pair and fill data 46.9 ps
after the tile's mean register clock. The scan inputs keep 0 ps. The minimum
does not enter the tile's Liberty: timing models written at FF from run 93's
clock-stage database with the SDC at 0 ps and at 20 ps were the same file,
byte for byte, so the top is held to the tile's real hold requirement either
way.

Run 94 is the tile from its floorplan with the 20 ps minimum, from run 93's
synthesis, in a folder of its own beside run 93::

    summary stage 4_cts wns_ps -16.6 tns_ps -552.6 setup_slack_ps -16.6 hold_slack_ps -0.9 cells 35957
    summary stage 5_1_grt wns_ps -54.1 tns_ps -164.2 setup_slack_ps -54.1 hold_slack_ps -3.5 cells 36068
    [INFO DRT-0199]   Number of violations = 0.
    summary stage 5_2_routed wns_ps -26.5 tns_ps -67.6 setup_slack_ps -26.5 hold_slack_ps -5.0 cells 36068
    summary stage 5_2_eco wns_ps -9.4 tns_ps -9.4 setup_slack_ps -9.4 hold_slack_ps -4.6 cells 36121

The clock stage put in 1,158 hold buffers, 219 of them on input paths, and
ended at -16.6 ps against run 93's -45.2 ps. The global routing stage's
figure is that of its second global route, which follows the repair and is
not repaired itself: its -54.1 ps is one net, ``u_issue/lane_select[24]``
through a BUFx6f that drives 87 loads over all four lanes, whose wire to
``g_lane[3].u_lane/_2621_`` took 232 ps there. Sign-off on run 94's final
database (``signoff run --only slack``)::

    fail setup/func/SS: -0.009396 ns (at least 0), u_issue/lane_select[24]_reg/QN to g_lane[3].u_lane/e2_edge_pass[2]_reg/D; 4 of 13539 endpoints miss, by 0.01403 ns in all
    fail hold/func/FF: -0.000567 ns (at least 0), scan_in[0] to u_sample_regs/g_entry[27].value[12]_reg/SI; 1 of 13539 endpoints miss, by 0.000567 ns in all
    fail hold/shift/FF: -0.000567 ns (at least 0), (the same)

Every input path now meets setup. Four endpoints behind ``lane_select[24]``
miss by 9.4 ps, and one scan input misses hold by 0.6 ps.

Both were in reach of the routed repair. On the routed database the repair
took the lane select path to +1.0 ps, and the tile routed again after it
read -9.4 ps, the same figure at the final stage and at sign-off. The hold
repair left the first scan flop's SI at -5.0 ps (RSZ-0064), because a buffer
on its driver's net would have cost that pin's 22.0 ps of setup room at SS
in func, where the flow times scan_in against 730 ps.

Run 95: the routed repair with the old guides
---------------------------------------------

The routed repair removes every wire and routes the whole tile again. Its
global route gave every net new guides, so the nets that the repair had not
touched were routed anew too, and their delays moved. Run 95 is the routed
repair on run 93's routed tile in a scratch folder, where the nets that the
repair did not touch (36,331 of 37,199) get back the guides that they were
routed on after the global route. The repair was run 93's, to the cell::

    routed repair: 868 nets touched, 37134 wires removed (guides)
    routed repair: 36331 untouched nets keep their guides
    [INFO DRT-0199]   Number of violations = 0.
    summary stage 5_2_eco wns_ps -3.3 tns_ps -5.5 setup_slack_ps -3.3 hold_slack_ps -12.3 cells 36758

From the repair's +0.4 ps, routing again with new guides lost 7.3 ps (run
93, -6.9 ps) and with the old guides 3.7 ps. Two ways to keep the old routes
failed first: the incremental global route on the routed database stopped
the resizer with RSZ-0074 (global routes read from the database that reach 3
of a net's 4 pins), and with placement estimates in its place the global
router stopped with GRT-0703.

Runs 96 to 98: a setup margin, and the hold-short pins
------------------------------------------------------

Runs 96 to 98 repeat the routed repair on run 94's routed tile, each in a
folder of its own, with a setup margin of 10 ps and a last step after the
hold repair for the register pins that it leaves short::

    repair_timing -setup: final | ... | 10.058 | ... | u_ctrl/fill_beat_data[15]_reg/D
    repair_timing -hold:  final | ... | -5.048 | -12.068 | u_sample_regs/g_entry[27].value[12]_reg/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    mend hold: u_sample_regs/g_entry[27].value[12]_reg/SI short by 5.0 ps, setup room 23.3 ps, ...

In run 96 the last step put a BUFx2 in front of every short pin with 20 ps
of setup room, and the tile was routed again with new guides for every net:
the lane select path read -4.4 ps, and the two first scan flops' SI pins,
whose buffers had taken more than their room, -9.9 and -5.0 ps::

    summary stage 5_2_eco wns_ps -9.9 tns_ps -26.7 setup_slack_ps -9.9 hold_slack_ps -2.2 cells 36129

Run 97 is the same with the untouched nets' guides kept. The lane select
path read +5.0 ps and the fill inputs +8.5 ps and more; only the two SI pins
missed. Its sign-off (``signoff run --only slack``) met hold everywhere,
+1.1 ps, and missed setup on those two pins alone::

    fail setup/func/SS: -0.017096 ns (at least 0), scan_in[1] to u_sample_regs/g_entry[27].value[9]_reg/SI; 2 of 13539 endpoints miss, by 0.03094 ns in all

A pin with less than 40 ps of setup room now gets no buffer. Its feeding
buffers, up to the port or register that starts the path, are swapped to
their RVT twins instead: ``scan_in_buffer0`` and ``scan_in_buffer1``, the
two port buffers, from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R. On run 94's
final database that took the first SI pin from -4.6 to -2.0 ps of hold on
the flow's estimates, and its setup room from 22.0 to 12.2 ps. Run 98 is the
routed repair with that step, the margin and the old guides::

    routed repair: ... untouched nets keep their guides
    [INFO DRT-0199]   Number of violations = 0.
    summary stage 5_2_eco wns_ps -0.4 tns_ps -0.4 setup_slack_ps -0.4 hold_slack_ps -3.1 cells 36127

Run 98's flow files differ from those of the commit that carries them only
in two comments of the tile's repair settings. Its sign-off (``signoff run
--only slack``)::

    fail setup/func/SS: -0.000352 ns (at least 0), u_issue/lane_select[24]_reg/QN to g_lane[3].u_lane/e2_edge_pass[2]_reg/D; 1 of 13539 endpoints miss, by 0.000352 ns in all
    figures: period_ns=0.8888 setup_slack_ns=-0.000352 hold_slack_ns=0.00104

Hold meets at every corner in both modes, and setup misses on one endpoint
by 0.35 ps, the lane select path. Between runs 97 and 98 only the two SI
pins' mend differs, and the same path read +5.0 ps and -0.4 ps after
routing: routing again, even on kept guides, still moves a path by about 5
ps. The lane select net sets the worst path in every run from 94 on:
``u_issue/lane_select[24]`` drives 87 loads across all four lanes through a
chain of buffers, and each repair brings that path to within a few ps of
zero without changing that structure.

The tile's whole sign-off ran on run 98's database with the tile's own
checks beside it (``make signoff-step-tile_layout signoff-step-tile_clocks
signoff-step-scan_shift`` in its folder, 02:29 to 02:42)::

    OPEN  slack        29 of 30 items passed, 142 s
            fail setup/func/SS: -0.000352 ns (at least 0), u_issue/lane_select[24]_reg/QN to g_lane[3].u_lane/e2_edge_pass[2]_reg/D; 1 of 13539 endpoints miss, by 0.000352 ns in all
    figures: ... cell_area_um2=5178.4 wire_length_um=1.785e+05 power_mw=7.673 period_ns=0.8888 setup_slack_ns=-0.000352 hold_slack_ns=0.00104 ...
    SIGNOFF OPEN hsr_tile (not signed off): 25 passed; open: slack

The folder lay outside the project's usual place, so the lock check did not
apply there; it passes in the project's checkout. Routing, drc, lvs, clocks
(port registers within 9.6 ps of the mean at SS, clock-pin slew 40.4 ps at
TT), electrical, IR (0.29% and 0.30%), the mutants (30 of 30, 19 of 20) and
the rest pass. The layout targets (51.9%, region 16%, SLVT 4.3%, 821 pins on
the left edge), the clock targets (insertion 158.9 ps) and the scan shift
(two chains of 3,288, 6,616 bits) pass. runs/signoff.csv holds the tile's
figures from this run.

=============================  ============  ===========  ===========
figure                         run 91        run 93       run 98
=============================  ============  ===========  ===========
setup at SS                    -17.2 ps      -12.3 ps     -0.35 ps
endpoints, TNS                 49, 210 ps    31, 91 ps    1, 0.35 ps
hold at FF                     -6.1 ps       -6.0 ps      +1.0 ps
hold buffers, clock stage      n/r           1,873        1,158
router markers                 0             0            0
cell area                      5,238.9 um²   5,232.2 um²  5,178.4 um²
=============================  ============  ===========  ===========

What is left is the lane select net. A second round of the routed repair,
the same stage run again in a scratch folder on run 98's repaired database
(whose untouched nets carry the guides that the first round put back), read
-0.4 ps and -3.1 ps on its extraction and then crashed in its setup repair:
a swap to a faster cell called the global router's callback for changed
nets, which stopped with a segmentation fault in
``grt::GlobalRouter::addDirtyNet``. The flow runs the stage once, on the
routed database, where this did not occur in runs 97 and 98; a second
round is not available until that is understood.

Run 93's top
------------

Run 93's top build started at 23:45 on run 93's tile (minimum input delays
of 0 ps), beside the tile trials. Each stage's summary up to global routing,
from its log::

    summary stage 2_floorplan wns_ps 0.0 tns_ps 0.0 setup_slack_ps 2.9 hold_slack_ps -17.3 cells 39986
    summary stage 3_place wns_ps -19.3 tns_ps -47.0 setup_slack_ps -19.3 hold_slack_ps -13.2 cells 46034
    summary stage 3_scan wns_ps -4.4 tns_ps -4.5 setup_slack_ps -4.4 hold_slack_ps -8.5 cells 46584
    clock core_clk at SS: insertion 485.9 ps from the port loads (port 44.9 ps), spread 372.3 ps over 8995 sinks
    summary stage 4_cts wns_ps -4.7 tns_ps -5.7 setup_slack_ps -4.7 hold_slack_ps 1.2 cells 54696
    summary stage 5_1_grt_before_repair wns_ps -206.1 tns_ps -42045.1 setup_slack_ps -206.1 hold_slack_ps -82.5 cells 54696
    summary stage 5_1_grt_second_route wns_ps -64.1 tns_ps -4191.9 setup_slack_ps -64.1 hold_slack_ps -4.4 cells 58177
    summary stage 5_1_grt wns_ps -55.9 tns_ps -7330.9 setup_slack_ps -55.9 hold_slack_ps -12.9 cells 58545

Against run 84 (-6.9 ps after the clock stage, -74.4 ps after global
routing, on the earlier tile) the clock stage ends 2.2 ps worse and global
routing 18.5 ps better. The top's detailed routing had started at this
commit, and no later figure of the top is in this record.
