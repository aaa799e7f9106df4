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
