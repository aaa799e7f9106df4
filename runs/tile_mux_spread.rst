Tile: spreading the register file's read multiplexers
=====================================================

Run 68 left 215 router markers after ten rounds, and 173 of them lie in one
20 x 20 um window of the register file's strip (x 40 to 60 um, y 10 to 30
um; 104 in x 50 to 60, y 20 to 30). We counted the routed tile's cells and
pins in 5 um bins (a scratch script on run 68's routing database):

=======================================  =========================  ===================
bins of 5 x 5 um                         hot window                 rest of the strip
=======================================  =========================  ===================
cells of the strip                       1,618                      12,117
AO32x1 among them                        654 (40%)                  666 (5.5%)
AO32x1, AO221x1, AO22x1, OR4x1, OR5x1    1,029 (64%)                1,437 (12%)
signal pins in a bin                     444 to 548                 about 300 to 450
cell area in a bin                       41 to 50%                  45 to 75%
=======================================  =========================  ===================

The window holds the read multiplexers' AND-OR trees: the AO32x1 cells take
their inputs from inverters and select buffers beside them and drive OR4x1
cells beside them, so the trees are local. Wire use per 10 um bin on the
routed tile reads about 43% of M2's tracks in the window (the tile's highest,
elsewhere 25 to 35%), 58% of M3, 80 to 87% of M4 and 56 to 78% of M5, and
little of the M2 and M3 wiring there belongs to nets that merely pass
through. The markers (M2 end-of-line keep-out and M2 shorts, most of them)
are pin access among the multiplexers' own pins.

Run 71: more padding for cells with many pins
---------------------------------------------

A scratch checkout of commit fa185b0 gave the strip's cells with five
signal pins or more three sites of padding on each side during placement,
and the rest one site as before. The region grew from 32.40 to 35.10 um
(33% of the core), and 3,247 cells got the wider padding::

    register file: 13821 cells and 768 at its ports, 1700.7 um2 (2269.7 um2 with padding), region 35.10 um high, 33% of the core
    region register_file: 3247 logic cells padded by 3 sites on each side
    region register_file: 9774 logic cells padded by 1 sites on each side

The window did not spread. Its bins held 70 to 77% of their area counting
the padding, against the placer's target of 62%, and the region's last 10%
of overflow stayed there; the pins in a bin read 466 to 558 (run 68: 444 to
548). The rest of the region was left partly empty (no cells at x 90 to 107
um, y 0 to 20 um).

============================  ====================  ====================
stage                         run 68                run 71
============================  ====================  ====================
placement                     +7.9 ps               +12.1 ps
scan                          -4.8 ps               -6.3 ps
clock tree                    -41.7 ps, hold -0.4   -42.8 ps, hold +0.4
global routes before repair   -240.5 ps             -347.5 ps
global routes after repair    -95.6 ps, hold -12.6  -88.5 ps, hold -6.1
============================  ====================  ====================

Its detailed routing was first started beside the top's whole sign-off run
and stopped by our memory guard after five minutes. Started again alone
later (same thread count as the flow's, twelve), it ran its ten rounds in
about 40 minutes::

    run 68: 26429  9233  9195  2183  1196  657  433  341  253  215
    run 71: 25546  8978  8658  1988   859  538  354  211  185  165
    detailed route: 165 DRC markers, 0 signal nets without wires

All 165 lie in the strip, 101 of them in the window (run 68: 173 of 215).
The mix moved towards shorts: 60 of the markers are shorts (42 on M2),
against 46 on run 68, and M2 end-of-line keep-out fell from 81 to 51. So
the wider padding took some pressure off the window's pin access, but the
window still holds most markers, and more of them are shorts, which lvs
counts. Run 71 was not taken further (no final stage, GDS or sign-off).

Run 72: placement run on to 3% overflow
---------------------------------------

Run 72 kept run 71's padding and let global placement run on to 3%
overflow in place of 10%. The region's overflow fell to 3.2%, but the
window's bins still held 65 to 73% with their padding and 456 to 516 pins;
placement lost 58 ps (-58.0 ps, TNS -443.6 ps), and global routing ended
with overflow::

    M2    273809   197695   72.20%   1 / 0 / 5
    M3    396218   273126   68.93%   0 / 3 / 29
    M4    303014   159155   52.52%   2 / 0 / 29
    M5    292386    88638   30.32%   1 / 3 / 44
    [ERROR GRT-0116] Global routing finished with congestion.

Neither setting is in the flow. Padding and placement density move the
cells around the window, but the window itself is the multiplexers'
connectivity, and the placer keeps it together at any density that the
rest of the tile allows (runs 44 and 45 had shown the same with one site
for every cell and with a taller region).

Run 80: less routing room in the window
---------------------------------------

Run 80 took run 75's clock-stage database (the flow of commit 9520202)
through the global routing stage in a scratch checkout with one change: a
region adjustment over the hot window (x 40 to 60 um, y 10 to 30 um) of 0.5
on M2 and 0.4 on M3, over the flow's 0.25 on every layer, so that nets
passing through would route round it. The stage's global routes needed 84
extra iterations in all (run 75's: 31) and ended with no overflow, but the
first one with 537,503 um of wire against run 75's 455,412 um,
and M3 at 66.25% and M5 at 38.78% (run 75: 53.87% and 26.82%). Timing lost
what the detours cost::

    summary stage 5_1_grt_before_repair wns_ps -382.2 tns_ps -71768.8 setup_slack_ps -382.2 hold_slack_ps -44.8 cells 47879
    summary stage 5_1_grt wns_ps -396.9 tns_ps -14898.2 setup_slack_ps -396.9 hold_slack_ps -3.3 cells 49039

(run 75: -237.3 ps and -102.7 ps). Its detailed routing was stopped before
the end of its first round, to leave the cores to run 79's router, so its
markers were not counted. Not taken.
