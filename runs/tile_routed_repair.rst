Tile: routed repair on run 52
=============================

The tile's routed repair stage (flow/lib/5_2_eco.tcl) is off, and run 52 went
to the final stage with -111.1 ps of setup, hold misses and 904 slew misses.
Runs 66 and 67 ran the stage on run 52's routed database in a scratch
checkout of commit 94f8e2a, with the stage turned on and its router's last
round set to 9, four threads each. Neither left a database.

Both runs read the same figures on run 52's extracted parasitics, and the
same repair followed::

    summary stage 5_2_routed wns_ps -111.1 tns_ps -9119.8 hold_slack_ps -28.7 cells 49655
    repair_design: 131 slew violations, 38 cells resized, 46 buffers inserted
    repair_timing -setup: WNS -111.1 -> -83.5 ps, 287 -> 62 failing endpoints (235 cells resized, 1 cloned)
    repair_timing -hold: 604 endpoints, 56 hold buffers, -28.7 ps left (RSZ-0064)
    routed repair: 2088 nets touched, 1940 wires removed

===  =======================  ================================================================
run  global route after it    result
===  =======================  ================================================================
66   from the start (full)    stopped: ``[ERROR GRT-0116] Global routing finished with
                              congestion``
67   incremental              global route ended; the router stopped in its first round with
                              ``Error: checkConnectivity break, net fill_data[199]``
===  =======================  ================================================================

A global route from the start over the routed tile finds the register
file's strip over capacity, where the first global route of the flow had
fitted. The incremental route passes, but the router then stops on the
input net ``fill_data[199]``. The sign-off command's notes on closing report
a similar stop for routing after an ECO (DRT-1231 there) and a remedy:
destroy the wires of the nets that the router names as well and start
again, or destroy every wire and route from the global guides. Neither has
been tried on the tile.

Setup repair on the extracted parasitics took 28 ps off the worst path and
cleared 225 of 287 endpoints before any rerouting; hold repair inserted few
buffers and left the worst endpoint as it was.

Every wire routed again (run 70, on run 68)
-------------------------------------------

The sign-off command's notes on closing report that destroying every wire
after an ECO and routing the whole block again from its global guides
routed clean where the touched nets alone had stopped the router. Run 70
tried that on run 68's routed tile, in a scratch checkout of commit 00ec0f6
whose routed repair stage has one more setting, ``repair_rewire``: with
``all`` it removes the wire of every signal net (power, ground and special
nets aside) after the incremental global route, and the router then routes
the tile from round 0. The stage was turned on with the incremental global
route, its router's last round set to 9 and eight threads; none of this is
in the flow. The stage's own lines::

    summary stage 5_2_routed wns_ps -101.4 tns_ps -5264.0 hold_slack_ps -14.3 cells 48323
    repair_design: 134 slew violations, 38 cells resized, 40 buffers inserted
    repair_timing -setup: WNS -84.3 -> -78.6 ps, 189 -> 57 failing endpoints (177 cells resized, 2 cloned)
    repair_timing -hold: 326 endpoints, -6.8 ps left (RSZ-0064)
    routed repair: 2302 nets touched, 46709 wires removed (all)
    routed repair: 394 DRC markers
    summary stage 5_2_eco wns_ps -79.3 tns_ps -3116.2 hold_slack_ps -6.3 cells 48553

The router ran through all ten rounds (27,966, 10,392, 10,330, 3,296,
1,769, 981, 665, 548, 500 and 394 markers) in 1 hour 13 minutes, with no
stop; run 68's own routing stage had ended at 215. The final stage then
read -79.3 ps and an insertion of 193.6 ps. ``signoff run
signoff/hsr_tile.toml --only slack,electrical,clocks,routing,lvs`` on its
final database, against run 68's whole run:

=========================================  =====================  =====================
item                                       run 68 (no repair)     run 70 (repair)
=========================================  =====================  =====================
setup at SS                                -101.4 ps, 176 ends    -77.1 ps, 116 ends
outputs at SS                              -57.7 ps, 69 of 280    -6.5 ps, 26 of 280
setup at TT / FF                           -31.8 / -9.6 ps        -32.7 / -10.4 ps
hold at FF / TT                            -14.3 / -7.4 ps        -7.4 ps / met
slew over 320 ps at SS                     962 pins               357 pins
clock-pin slew at TT over 60 ps            13 pins (70.4 ps)      8 pins (72.1 ps)
router rule markers / shorts               215 / 44               390 / 106
lvs shorts                                 25                     56
=========================================  =====================  =====================

Routing everything again from the guides ends, where the touched nets alone
did not, and the repair clears most of the output misses, half the setup
endpoints and two thirds of the slew misses; but the second route of the
register file's strip leaves nearly twice the markers and shorts of the
first, all in the same strip. The TT and FF setup misses are the
``fill_data[221]`` input path, which the repair did not reach. The stage is
not in the flow: it would change the tile, and with it the views that the
top of run 69 is built on, and its routing is further from clean.
