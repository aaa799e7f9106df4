Top: hold cells on the depth load ports
=======================================

Run 84's sign-off missed setup at SS by 25.3 ps on depth_ld_data[74] into
u_store/port_depths[58]_reg, with 22 endpoints of that kind (run record
"make signoff: run through"). With a 400 ps input budget such a path
should be a port buffer, a wire and the port register. We read it in an
sta session on run 84's 5_2_eco database with its extraction, where it
misses by 25.9 ps, and followed it back through the earlier databases.

What the path holds
-------------------

The register stands beside its pin. depth_ld_data[74] is on the left edge
at y 164.7 um, and port_depths[58]_reg is at 12.0, 169.6 um. Between them
are the port buffer and seven hold cells, 408.6 ps at SS, 373 ps of it in
the hold cells::

    depth_ld_data[74] (in)                    902.2
    hold38745/Y  (HB4xp67_ASAP7_75t_R)  140.3 1042.5
    hold32823/Y  (BUFx2_ASAP7_75t_R)     50.7 1094.0
    hold29155/Y  (BUFx2_ASAP7_75t_R)     37.1 1131.2
    hold32824/Y  (BUFx2_ASAP7_75t_R)     42.4 1174.5
    input400/Y   (BUFx2_ASAP7_75t_L)     35.6 1210.9
    hold32825/Y  (BUFx2_ASAP7_75t_R)     35.3 1247.4
    hold29156/Y  (BUFx2_ASAP7_75t_R)     30.2 1277.8
    hold32826/Y  (BUFx2_ASAP7_75t_R)     32.5 1310.4
    u_store/port_depths[58]_reg/D             1310.8

The six BUFx2 come from the clock stage's hold repair. The input delay's
minimum is 0 at the mean clock arrival, the port register clocks about 18
ps after the mean at both corners, and the 5% derates act on the whole
clock latency on each side, so the port paths need about 80 ps at FF. At
the end of run 84's global routing the path met setup by +153.6 ps and
hold at FF by +8.9 ps.

The delay cell hold38745 comes from the routed repair, and HB4xp67 is one
of the cells that the kit's dont-use list bars (*xp*). Only the placement,
scan and clock stages set that list. The global routing and routed repair
stages read no such list, and their hold repair took HB4xp67 every time::

    stage database   HB4xp67 cells   new hold cells, all HB4xp67
    4_cts            0
    5_1_grt          933             933
    5_2_eco          4,133           3,200

On 5_route with its extraction, and the reference register chosen as that
stage chooses it (see below), the path met hold at FF by +11.1 ps, under
the routed repair's 15 ps margin, and setup by +168.3 ps. The repair put the
delay cell in front of the port buffer, which gives 56 ps at FF for the few
picoseconds it needed and 140 ps at SS. Legalising around it moved
input400 from 2.9 to 20.8 um. After every wire was routed again the path
ended at -25.9 ps of setup and +93.8 ps of hold at FF. The other worst
endpoints (port_depths[65], [62], [76]) each have an HB4xp67 of the routed
repair first in line too.

The change
----------

The top's routing settings (flow/hsr_top/route.tcl), which the global
routing, detailed routing and routed repair stages all read, now set the
kit's dont-use list whenever a stage reads its constraints, as the earlier
stages do.

Global routing on run 84's clock database
------------------------------------------

The global routing stage (flow/lib/5_1_grt.tcl, 63 minutes) ran on a copy
of run 84's 4_cts.odb with the change, against run 84's own stage::

    summary stage 5_1_grt_before_repair wns_ps -254.6 tns_ps -28897.0 hold_slack_ps -76.9   (both)
    summary stage 5_1_grt_second_route  wns_ps -95.4  tns_ps -6983.7  hold_slack_ps -19.7   (run 84)
    summary stage 5_1_grt_second_route  wns_ps -76.3  tns_ps -5666.5  hold_slack_ps -36.4   (trial)
    summary stage 5_1_grt               wns_ps -74.4  tns_ps -7565.2  hold_slack_ps -12.9   (run 84)
    summary stage 5_1_grt               wns_ps -74.5  tns_ps -3926.6  hold_slack_ps -16.7   (trial)

==========================================  ================  ================
figure at the end of global routing         run 84            trial
==========================================  ================  ================
new hold cells                              933 HB4xp67       2,595 BUFx2
cells, cell area (um2)                      57,503, 109,961   59,232, 110,253
worst depth_ld endpoint (setup at SS)       +93.4 ps          +127.5 ps
port_depths[58]: setup at SS, hold at FF    +153.6, +8.9 ps   +149.1, +12.4 ps
==========================================  ================  ================

The last row and the one above it come from an sta session on each
database with the global routes' parasitics. At global routing the depth
load paths had not yet taken a delay cell in run 84 either, so the figure
that matters comes only with the routed repair.

The routed repair's repairs on run 84's routed database
--------------------------------------------------------

To see that stage without routing the top again, a scratch script ran the
routed repair's repairs on a copy of run 84's 5_route.odb with the
extraction that the stage had made of it (flow/lib/5_2_eco.tcl up to its
hold repair, with the same settings). Without the dont-use list it repeats
the stage's log and cell count exactly (8 slew violations, 90 setup and
3,264 hold endpoints, 60,711 cells) and the same 3,200 HB4xp67 cells, among
them hold38745. With the list it put in BUFx2 cells instead::

    new cells: HB4xp67_ASAP7_75t_R 3200 BUFx12f_ASAP7_75t_R 1 ...       (without the list)
    new cells: BUFx2_ASAP7_75t_R 3542 BUFx16f_ASAP7_75t_R 3 ...         (with it)

====================================================  ================  ================
after the repair, on the resizer's parasitics         without the list  with it
====================================================  ================  ================
port_depths[58]: first hold cell, delay at SS         HB4xp67, 125.2    BUFx2, 36.8
port_depths[58]: setup at SS, hold at FF              +36.8, +62.6 ps   +139.4, +22.7 ps
worst depth_ld endpoint (setup at SS)                 +30.2 ps          +124.4 ps
cells, cell area (um2)                                60,711, 110,289   61,053, 110,221
====================================================  ================  ================

In run 84 the 36.8 ps that the repair saw became -25.9 ps once every wire
was routed again. With the list the same path keeps about 100 ps more.
Neither the detailed routing nor the routed repair stage was run with the
change, so its figure after routing is not known.

Found and left
--------------

The global routing and routed repair stages read the constraints when
they open their database, before any parasitics, so the port budgets'
reference register (at_mean_arrival, "the register nearest the mean") is
chosen on arrivals without wires. On 5_route this gave port_depths[58]
+11.1 ps of hold at FF, where the reference that sign-off picks, after the
extraction, gives +19.7 ps, over the stage's 15 ps margin. The clock stage
reads its constraints again after its estimate, and the later stages do not
(flow/lib/5_1_grt.tcl and 5_2_eco.tcl). That was not changed here.

The six BUFx2 of the clock stage remain. They serve the budget's hold
requirement and were not questioned.
