Tile: the dont-use list after the clock stage, per-lane selects and repair cells at the ports
=============================================================================================

Run 99: the dont-use list in every stage
----------------------------------------

The kit's dont-use list (flow/lib/kit.tcl) is a session setting, and the
database does not keep it. Up to commit 4cf3348 only the placement, scan and
clock stages applied it, and the top's route.tcl added it to its own routing
stages. The tile's global routing, routing and routed repair stages repaired
without it. From 4cf3348 on, ``open_stage`` applies it in every stage that
opens a database, and the final stage frees the two filler cells that its
weak-cell pattern takes in.

Run 99 is ``make signoff`` at 4cf3348 from an empty folder. To count what the
list changes, the global routing stage of commit 8cc8653 ran on run 99's
clock-stage database in a folder of its own. Cells of the list, scan flops
and clock gates aside, counted in each database by the layout check's new
``dont use`` target:

============================================  ====================================  =============
global routing stage on run 99's clock tree   cells of the list                     setup (ps)
============================================  ====================================  =============
commit 8cc8653                                90 (89 HB4xp67_R, 1 NAND2x1p5_SL)     -99.4
commit 4cf3348                                0                                     -88.6
============================================  ====================================  =============

The layout check fails on the first database and passes on the second::

    FAIL dont use: 90 cells of the kit's dont-use list (...): NAND2x1p5_ASAP7_75t_SL 1 HB4xp67_ASAP7_75t_R 89
    PASS dont use: 0 cells of the kit's dont-use list (*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*)

The top's routing stages had the list from commit 32f54a2 on, through its
own wrapper, which is now gone. Run 84, built before that, ended with 4,133
HB4xp67 cells. No top of this record has been routed yet, so there is no
after figure for the top.

Both global routing stages end on the same path, ``u_issue/lane_select[24]``
into ``g_lane[3].u_lane/e2_edge_pass[2]_reg``. Synthesis had merged the four
lanes' select registers, which always hold the same value, into one set of
seven flops. ``lane_select[24]`` fed 87 loads in all four lanes through one
BUFx6f, whose wire to lane 3 took 237 ps::

    87   76.5  109.0   75.3  443.6 v place2224/Y (BUFx6f_ASAP7_75t_L)
     1    1.0   27.6  237.0  680.5 v g_lane[3].u_lane/_2621_/Y (AND2x2_ASAP7_75t_R)

The same net set run 98's only setup miss (-0.35 ps). Run 99 was stopped
after its global routing stage.

Run 100: one select register per lane
-------------------------------------

From commit 7cc8d4f, synthesis marks the registers that a block names in
``keep_registers`` with ``keep`` before generic synthesis, and the tile names
``hsr_tile_issue``'s ``lane_select``: 28 flops instead of 7, and 34,321
cells after synthesis instead of 34,305. Run 100 is the tile from synthesis
at that commit. From the stage summaries::

    summary stage 3_place wns_ps 0.0 ... setup_slack_ps 21.6 hold_slack_ps 14.2 cells 33914
    summary stage 4_cts wns_ps -17.7 ... setup_slack_ps -17.7 hold_slack_ps -7.9 cells 35995
    summary stage 5_1_grt wns_ps -14.1 ... setup_slack_ps -14.1 hold_slack_ps -9.1 cells 36057
    summary stage 5_2_routed wns_ps -9.4 ... setup_slack_ps -9.4 hold_slack_ps -9.6 cells 36057
    summary stage 5_2_eco wns_ps -41.9 ... setup_slack_ps -41.9 hold_slack_ps -7.1 cells 36144

Placement ended at +21.6 ps against run 99's +0.4 ps, and no select path is
among the worst after routing. The routed repair then lost 32 ps. Its hold
repair put 84 buffers in, and the ones on ``fill_data`` inputs were placed
at their ports, outside the core. The register file region did not claim
them there, and the legaliser put them at its nearest edge outside, 25 um
from the port and from the port buffer beside it, so each such input ran
there and back::

    hold3649 BUFx2_ASAP7_75t_R at (26.136, 32.670) um, region register_file (1.080, 1.080)-(26.136, 56.700)
     1    7.6   64.9   64.1  994.0 ^ hold3649/Y (BUFx2_ASAP7_75t_R)
                             -41.9   slack (VIOLATED)

Run 100 went on as ``make signoff`` at 7cc8d4f. The tile's sign-off gave
SIGNOFF OPEN on slack alone, setup -41.1 ps and hold -6.2 ps, with 25 checks
passing. The top on this tile reached its clock stage (setup -1.3 ps, hold
+1.7 ps) and was stopped in global routing once run 101's tile was better.

Run 101: repair cells into the core
-----------------------------------

From commit ecd12e9 the routed repair moves every new cell that lies outside
the core to the nearest place inside it before the region claims its cells.
Run 101 is the routed repair and final stage on run 100's routed database::

    routed repair: 31 new cells moved into the core
    region register_file: 23 other cells placed inside join its group
    summary stage 5_2_eco wns_ps 0.0 tns_ps 0.0 setup_slack_ps 1.7 hold_slack_ps -6.7 cells 36144

Setup meets, by 1.7 ps on ``fill_data[124]``. Hold misses on the two first
scan flops' SI pins, fed from ``scan_in[1]`` (-6.7 ps) and ``scan_in[0]``
(-5.5 ps) at FF in func mode. The flow times those inputs against their
730 ps maximum and 0 ps minimum (specification, Tile port budgets). The hold
repair could not fix them (RSZ-0064), and swapping their port buffers to
RVT took 2.7 and 3.0 ps off the shortfall for about 10 ps of setup room
each. A BUFx2 beside one of them on run 100's routed tile gave 17.7 ps of
hold for 35.7 ps of setup at placement estimates, more than the 13.7 ps of
room left. The flow cannot mend these two pins with the cells it may use.

Run 102 tried the buffer at 10 ps of room. The stage stopped right after
the hold repair, because the buffer was looked up by the name given to
insert_buffer and not found. The buffer is now taken from insert_buffer's
result (commit ecd12e9). Run 102 left no database.

Run 103 is ``make signoff`` at ecd12e9, on run 101's tile. The tile's routed
repair and final stage files came from run 101, whose scripts differ from
ecd12e9 only in that lookup, a path the tile never takes at 20 ps of room.
Run 104 ran the two stages again at ecd12e9 from run 100's routed database,
in a folder of its own. Its final DEF and netlist are the same as run 101's,
byte for byte, and its SPEF and GDS differ only in their date records (the
SPEF's date line, the GDS's library and structure dates).

What was not done: the top of run 103 had not reached routing when this was
written, so the top has no count of cells of the list after the change, and
neither level has been signed off on the commits of this record. The two scan
inputs' hold needs a change upstream of the routed repair (their first
flops, or a minimum delay for them backed by a measurement at the top), which
means a new tile and a new top.

Run 105: no setup from scan_in in func
--------------------------------------

From commit 7a3169b the tile's func mode times no setup from ``scan_in``
(specification, Tile port budgets). Each ``scan_in`` port reaches only the SI
pin of its chain's first flop, which takes SI only with ``scan_en`` high, and
``scan_en`` is low in func. ``flow/checks/scan_in_paths.tcl`` proves that
fanout on each database (run 101's final: 2 ports, 2 SI pins, 7,004 SE pins
on ``scan_en``), and its self-test, which moves one flop's D pin onto
``scan_in[0]``, fails as it must. Hold from ``scan_in`` stays in both modes,
and shift times its setup against 4,380 ps.

Run 105 is the tile from its floorplan at that commit, on run 100's
synthesis. The clock stage's hold repair now met hold (+2.7 ps), but setup
read -38.2 ps there and -23.3 ps after global routing, on ``fill_data``
inputs behind hold buffers of 53 ps that the clock and global routing
stages had left at the register file region's far edge, as the routed
repair had in run 100::

    summary stage 4_cts wns_ps -38.2 ... setup_slack_ps -38.2 hold_slack_ps 2.7 cells 35779
    summary stage 5_1_grt wns_ps -23.3 ... setup_slack_ps -23.3 hold_slack_ps 2.4 cells 35950
     1    5.6   47.9   53.0 1000.4 ^ hold2769/Y (BUFx2_ASAP7_75t_R)

Run 105 was stopped in detailed routing.

Run 106: every legalisation takes cells into the core
-----------------------------------------------------

From commit 3699589 ``claim_region_cells``, which runs before every
legalisation of both levels, first moves every cell that lies outside the
core to the nearest place inside it, and the routed repair's own step of
run 101 is gone. Run 106 is the tile from its floorplan at that commit::

    168 cells moved into the core
    summary stage 4_cts wns_ps 0.0 ... setup_slack_ps 1.9 hold_slack_ps 2.7 cells 35775
    summary stage 5_1_grt wns_ps -9.4 ... setup_slack_ps -9.4 hold_slack_ps 2.4 cells 35939
    summary stage 5_2_routed wns_ps -0.9 ... setup_slack_ps -0.9 hold_slack_ps 0.3 cells 35939
    summary stage 5_2_eco wns_ps 0.0 tns_ps 0.0 setup_slack_ps 1.5 hold_slack_ps 4.4 cells 36051

The clock stage met setup and hold, where run 105 had read -38.2 ps. No pin
was left for the routed repair's hold mending. Sign-off of run 106 met
setup (+0.12 ps) and hold (+4.6 ps) at every corner in both modes, so the
pending row for the tile's slack had nothing left under it. One check
failed that runs 100 and 103 had passed::

    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 22 pins over; worst u_sample_regs/g_entry[16].u_gate/u_icg_copy1/SE 0.3379 ns (at most 0.32)

Those are clock-gate SE pins of the register file, 46 of them on one BUFx2
that the placement stage put in, at the region's edge 33 um from the
farthest. The routed repair's electrical repair had found 2 other nets.

Run 107: a slew margin in the routed repair
-------------------------------------------

From commit e4e12b1 a block may give the routed repair's electrical repair a
slew margin, and the tile asks for 10%. Run 107 is the routed repair and
final stage on run 106's routed database. The repair found 9 nets over the
margin and buffered them, and sign-off passed electrical. Slack then missed
setup on one input::

    fail setup/func/SS: -0.001781 ns (at least 0), fill_data[43] to u_ctrl/fill_beat_data[43]_reg/D; 1 of 13579 endpoints miss, by 0.001781 ns in all
    SIGNOFF FAIL hsr_tile (not signed off): 25 passed; failed: slack

Hold met by 3.7 ps. The run's sign-off had no pending row for the tile's
slack. The setup repair had reached +10 ps, as in run 106, and routing again
took 12 ps of it there against 9 ps in run 106, so from commit d029d63 the
tile's margin is 15 ps.

Run 108: 15 ps of setup margin
------------------------------

Run 108 is the routed repair and final stage on run 106's routed database at
commit d029d63. The setup repair reached +15.4 ps, and the tile routed again
read +10.8 ps of setup and +2.9 ps of hold at the final stage. Its sign-off,
with no pending row for the tile::

    SIGNOFF PASS hsr_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=5172.5 ... setup_slack_ns=0.009112 hold_slack_ns=0.003197 timed_endpoints=27720 exceptions=3 excepted_endpoints=2

The layout, clock, scan-shift and scan_in checks pass on it, with no cell of
the dont-use list. Clock insertion is 157.3 ps from the port.

The top
-------

Run 103's top is built on run 101's tile, not on run 108's. Through global
routing it has no cell of the dont-use list, where run 84 had 933 at the same
stage. From the stage summaries::

    summary stage 4_cts wns_ps -5.5 ... setup_slack_ps -5.5 hold_slack_ps -3.2 cells 54228
    summary stage 5_1_grt wns_ps -46.3 ... setup_slack_ps -46.3 hold_slack_ps 0.2 cells 58674
    [INFO DRT-0199]   Number of violations = 96.
    summary stage 5_2_routed wns_ps -58.8 ... setup_slack_ps -58.8 hold_slack_ps -6.4 cells 58674

It was stopped in its routed repair, which it could not finish in the time
left. No top has been signed off on the RTL of commit 4cf3348.

From commit a109b1e the exception from ``scan_in`` applies only where
``scan_in`` drives a pin, since on the placed database of CI's early run it
matched no path and failed the exceptions check. With that SDC, the slack and
exceptions checks on run 108's final database gave the same figures
(setup +9.1 ps, hold +3.2 ps, 3 exceptions, 2 excepted endpoints). The tile
was not rebuilt at a109b1e.
