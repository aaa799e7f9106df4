Top: fifth pass, frame on the routed tile's abstract
====================================================

Run 56 rebuilt the top from synthesis through GDS with ``make hsr_top-scan``
and then ``make hsr_top-final``, with the flow of commit dde5b4e, against the
routed tile of run 52 (its views unchanged from run 53). Synthesis ran again
because the top's setup file, which lists the pin order files, is one of its
inputs; its netlist has the same SHA-256 as run 53's.

What changed from run 53
------------------------

- The frame (floorplan, placement and scan) is built on the routed tile's
  abstract. The top's database keeps the abstract that its floorplan read,
  and run 53's, from the tile's placement stage, left about 1 um along the
  tiles' bottom and top edges open where the routed tile has metal; lvs of
  run 53 found top nets shorted to metal inside ``u_tile0`` and ``u_tile1``
  there (run record "Top: fourth pass").
- Chains 8 to 15, which run through the right arm's tiles, leave on the
  bottom edge under that arm's spine (flow/hsr_top/pins_spine_bottom.txt).
  From the left edge their ports had lain 450 to 600 um from the far tiles,
  and run 53's worst setup path was ``scan_in[15]`` into ``u_tile7`` at
  -116.1 ps. The specification places no scan pins, and the layout targets
  now allow scan pins on the left and bottom edges.
- M5 straps at a pitch of 1.08 um over each memory, tied to the M8 straps.
  A scratch analysis of run 53's floorplan with the memories' power alone
  (9.2 mW each, sign-off's layer resistances and sources) read 2.32% of drop
  on the old grid and 0.99% on the new one.

Frame
-----

The pins came out 363 on the left edge, 284 on the bottom edge (16 of them
the right arm's scan pins, 53 tracks apart), 133 and 128 on the notch's
edges, and the layout targets on the floorplan pass. Placement read -136.0 ps,
all of it on ``scan_en`` into the far tiles, which the flow leaves free until
the clock stage; the shift simulation through the new chains passes. The
project's layout targets pass on the scan database (utilisation 53.6% over
the L, plain channels of 0.012 um, SLVT 1.8% of 45,345 cells, every pin on
its side), and their self-test still fails on its bad database, with
``prim_valid`` moved to the bottom edge.

Clock stage
-----------

::

    balance round 0: top registers 463.1 ps, tile flops 601.6 ps
    balance round 5: top registers 581.1 ps, tile flops 599.6 ps
    clock core_clk at SS: insertion 672.2 ps from the port loads (port 7.7 ps), spread 487.8 ps over 8995 sinks
    summary stage 4_cts wns_ps -71.9 tns_ps -166.5 hold_slack_ps -1.0 cells 59424

Run 53's clock stage had read -154.7 ps and -8,722 ps in all, on the scan
inputs of the far tiles. The worst path now is the core reset into its
synchroniser's first stage, against its 888.8 ps bound.

Global routing
--------------

The first start of the global-routing stage gave the repairs there a hold
margin of 20 ps in place of 5 ps, since run 53 had held -14.1 ps on its third
global routes and -19.0 ps once routed and extracted. Before repair it read::

    summary stage 5_1_grt_before_repair wns_ps -297.7 tns_ps -34033.1 hold_slack_ps -49.4 cells 59424

Its first hold repair was still running after two hours, where run 53's
whole stage had taken 94 minutes. A stack trace of the process showed it
inside the hold repair's buffer insertion, which routes the changed nets
globally again for every buffer it places, so the run was stopped and the
stage started again with the margin at 5 ps. Hold that is left after routing
belongs to a repair on the routed database.

The second start (09:35) ran the stage as run 53 did. No overflow at any of
the three routes (6:30, 3:32 and 3:48 minutes), and no antenna violation::

    summary stage 5_1_grt_before_repair wns_ps -297.7 tns_ps -34033.1 hold_slack_ps -49.4 cells 59424
    summary stage 5_1_grt_second_route  wns_ps -125.1 tns_ps -9821.5  hold_slack_ps -83.6 cells 61565
    summary stage 5_1_grt               wns_ps -111.4 tns_ps -7941.4  hold_slack_ps -33.7 cells 63293

The stage took 1 hour 40 minutes, against run 53's 94 minutes; its first
hold repair again spent most of it rerouting after each buffer. Against run
53's global routes (-213.5 ps, -20,327 ps in all, hold -14.1 ps), setup is
better by 102 ps, and the scan ports are gone from the worst paths. The
worst setup paths now end at memories (``u_hub/u_prim_in.skid_valid`` into
``u_prim_ram1`` at -111.4 ps, the right spine's ``evict_valid_out`` into
``u_store/u_sample_ram0`` at -98.5 ps), and the path-delay group's worst is
the core reset into its synchroniser (-5.7 ps). The denser M5 straps over
the memories leave fewer M5 tracks above their pins, which may lengthen
those routes; no run has measured it. Hold is worse: -33.7 ps inside the hub
(``u_dispatch.bus_pair_record`` into ``u_prim_in.skid_record``), after -83.6
ps on the second routes. ``u_spine_right/pair_issued_out[9]_reg/D`` again
has the worst slew (759 ps against 320 ps).

Sign-off's own drop scripts from run 53's timing group, pointed at run 56's
global-route database (a scratch copy, not committed), read the memories at
0.99% of VDD and 0.70% of VSS, where run 53's sign-off had read 2.33% and
2.05%. Those scripts carry run 53's power for each instance by name, and
the clock and repair buffers that run 56 added or renamed take another
cell's power, so their own figures (1.25% and 2.14% at leaf clock buffers)
say nothing yet; sign-off's ir check on a final database will.

Detailed routing started at 11:15 on eleven threads and had not ended when
this record was written; run 56 has no routed database, GDS or sign-off
figure yet.

What is left
------------

- Run 56's detailed routing, final stage and sign-off groups (routing,
  macros and lvs first, to see the tiles' edge bands clear).
- The hold misses inside the hub and the memory paths above, the spine's
  slew, and a routed repair stage for the top.
