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
