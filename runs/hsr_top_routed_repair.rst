Top: routed repair on run 69
============================

Run 69's top went to the final stage from the router, with the misses of
its last global routes and more: -255.7 ps and hold -14.8 ps on extracted
parasitics, 145 slew misses at SS (run record "Top: whole sign-off run").
Run 73 tried the routed repair stage (flow/lib/5_2_eco.tcl) on run 69's
routed database, in a scratch checkout of commit fa185b0 with the stage
turned on for the top, its router's last round set to 3 and eleven
threads.

The repair's parasitics
-----------------------

The first start showed the stage timing the nets that it changed without
any wire::

    summary stage 5_2_routed wns_ps -255.7 tns_ps -25352.9 ...
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    ...       0* | ... | -199.966 | ... | u_store/u_sample_ram0.u_macro/wd_in[19]

With extracted parasitics read and no estimate made, the resizer has no
source of parasitics for the nets that it changes and falls back on
wire-load models, of which this kit has none. Its first figure after
repair_design (-200.0 ps on 183 endpoints) differs from what the same
repair gives with an estimate (-48.5 ps on 61, below). Run 70 on the tile
had the same warning (-84.3 ps against the extracted -101.4 ps).
The stage now makes an estimate first (from the global routes in the
incremental mode, from placement otherwise) and reads the extracted
parasitics again over it, so that only the nets that the resizer changes
are estimated; the stage's timing before the repair then equals the
extracted figure::

    summary stage 5_2_routed wns_ps -255.7 tns_ps -25352.9 setup_slack_ps -255.7 hold_slack_ps -14.8
    summary stage 5_2_repair_start wns_ps -255.7 tns_ps -25352.9 setup_slack_ps -255.7 hold_slack_ps -14.8

In the incremental mode the repair then stopped at once::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_vis/place20610/Y' and
                     net 'u_vis/net20609' at grid (84075, 4845): found route to 5 pins, expected 6

so the trial went on in the stage's other mode, which estimates from
placement and routes the changed nets globally after the repair.

The repair
----------

::

    repair_design: 20 slew violations, 5 long wires; 5 cells resized, 16 buffers in 24 nets
    repair_timing -setup: 61 endpoints, WNS -48.5 -> +2.1 ps (17 cells resized, 2 buffers removed)
    repair_timing -hold: 243 endpoints, -14.8 -> +5.0 ps (183 hold buffers)
    routed repair: 3040 nets touched, 2833 wires removed
    [INFO GRT-0014] Routed nets: 3040

Buffering the long write-data nets of the store took setup from -255.7 ps
to -48.5 ps before timing repair began. A global route on a routed database
routes only the nets without wires, against the tracks that the other wires
leave (a scratch test on run 68's tile: 96 nets with their wires removed,
96 routed, in 31 s). The stage now says so, and takes the touched nets'
old guides off with their wires.

Routing
-------

The routing half ran in sessions of its own from the stage's saved
database (5_2_repaired), since the repair itself had been run ahead while
the top's whole sign-off run held the machine's memory.

With the touched nets' wires alone removed, the router's first start ended
after 22 minutes with no message in its log (its console output had been
thrown away), and the second, with the console kept, counted markers far
beyond any round of run 69 (17,139 at the end of its first round)::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 1354410 violations.
        Completing 50% with 2125961 violations.
        Completing 70% with 2863564 violations.

It was stopped there. The stage's ``repair_rewire all`` setting, which run
70 had tried on the tile in a scratch checkout, is now in the flow: every
wire but the supplies' goes after the global route, and the router routes
the block again from its guides. Run 73's routing started again so, on
eleven threads::

    routed repair: 61970 wires removed (all)

The router ran rounds 0 to 3 in 1 hour 2 minutes, with a peak of 27.0 GB,
and ended close to run 69's own routing (17,139, 2,807, 1,845 and 85)::

    [INFO DRT-0199]   Number of violations = 17150.
    [INFO DRT-0199]   Number of violations = 2689.
    [INFO DRT-0199]   Number of violations = 1752.
    [INFO DRT-0199]   Number of violations = 69.
    [INFO DRT-0267] cpu time = 09:08:49, elapsed time = 01:01:48, memory = 21410.98 (MB), peak = 26977.85 (MB)
    routed repair: 69 DRC markers
    summary stage 5_2_eco wns_ps -32.5 tns_ps -181.7 setup_slack_ps -32.5 hold_slack_ps -5.1 cells 61928

==========================  ======================  ======================
on extracted parasitics     run 69 (final stage)    run 73 (routed repair)
==========================  ======================  ======================
setup at SS                 -255.7 ps               -32.5 ps
setup TNS                   -25,352.9 ps            -181.7 ps
hold at FF                  -14.8 ps                -5.1 ps
router markers              85                      69
cells                       61,722                  61,928
==========================  ======================  ======================

The worst paths are no longer the store's write data but the depth store
port of ``u_vis`` (``store_valid_before`` into ``depth_st_data[113]``, then
``depth_st_ready`` into other bits of ``depth_st_data``, -24.8 to -16.5
ps). Routing every wire again moved setup from the repair's +2.1 ps on its
estimates to -32.5 ps, and hold from +5.0 to -5.1 ps.

Sign-off's timing checks
------------------------

``signoff run signoff/hsr_top.toml --only slack,electrical`` ran on run
73's routed database (in the scratch checkout, whose configuration is
commit fa185b0's), with no final stage, filler or GDS::

    OPEN  electrical   7 of 13 items passed, 108 s
            fail slew/func/SS: 13 pins over; worst u_spine_right/pair_issued_out[9]_reg/D 0.4022 ns (at most 0.32),
                 u_apb/request_data[18]_reg/D 0.3967 ns (at most 0.32)
            fail slew/func/TT: 6 pins over ...
            fail slew/func/FF: 7 pins over ...
    OPEN  slack        33 of 36 items passed, 108 s
            fail setup/func/SS: -0.032531 ns (at least 0), u_vis/store_valid_before_reg/QN to
                 u_vis/depth_st_data[113]_reg/D; 20 of 23437 endpoints miss, by 0.219 ns in all
            fail hold/func/FF: -0.002222 ns (at least 0), vis_ready to u_vis/vis_data[141]_reg/D;
                 3 of 23398 endpoints miss, by 0.006364 ns in all
            (hold the same in shift)

==========================  ======================  ======================
sign-off                    run 69                  run 73
==========================  ======================  ======================
setup at SS                 -255.7 ps, 246 ends     -32.5 ps, 20 ends
setup at TT                 -71.4 ps, 71 ends       met
hold at FF                  -14.8 ps, 70 ends       -2.2 ps, 3 ends
hold at TT                  -6.9 ps, 8 ends         met
slew over 320 ps at SS      145 pins                13 pins
==========================  ======================  ======================

The routing, drc, lvs and clock checks did not run on run 73, and it has
no final stage or GDS. The flow now turns the stage on for the top with
these settings (flow/hsr_top/repair.tcl: repair_global_route full,
repair_rewire all, last round 3, eleven threads); make has not run it.

