Top: the slew pins at sign-off
==============================

Run 84's sign-off found 17 pins over the 320 ps slew limit at SS, the worst
u_spine_right/pair_issued_out[10]_reg/D at 530 ps (run record "make
signoff: run through"). We traced them in sta sessions on run 84's routed
databases: 5_route with the routed repair's own extraction of it
(5_2_routed.spef), and 5_2_eco with its extraction. The second gives the
sign-off list pin for pin (530.1 ps at the worst). Nothing was changed in
the flow for these pins.

Each pin, its driver and the slew before and after the routed repair::

    pin                                               before   after   driver
    u_spine_right/pair_issued_out[10]_reg/D           542.0    530.1   u_tile7/pair_issued[1]
    u_spine_right/pair_issued_out[9]_reg/D            397.6    402.6   u_tile7/pair_issued[0]
    u_spine_upper/pair_issued_out[3]_reg/D            385.5    381.9   u_tile1/pair_issued[0]
    u_spine_right/evict_data_out[158]_reg/D           366.1    350.7   u_spine_right/place22818 (BUFx3)
    u_vis/queue_slot[7].u_entry_gate/u_icg*/ENA (8)   315.7    329.5   u_vis/_4857_ (AND3x1)
    u_vis/_7390_/A, u_vis/_4862_/A                    313.4    327.7   u_vis/_4857_
    u_spine_right/_2727_/Y                            294.1    328.7   itself (INVx2 into u_tile4/pair_valid)
    u_spine_upper/place23203/A                        306.9    328.3   u_hub/_28619_ (INVx1)
    wire27842/A                                       303.1    324.5   place25074 (BUFx3)

Three causes stand behind them.

Tile outputs without a timing arc
---------------------------------

The three worst pins are spine registers fed straight from a tile's
pair_issued[1] or pair_issued[0]. The tile's Liberty of run 84 has a
clock-to-output arc on pair_issued[2] and on every other output (280 of
282), but none on pair_issued[1] and pair_issued[0]. These nets have no
buffer at all::

    net                    from                    HPWL     routed    wire cap
    tile_pair_issued[22]   u_tile7/pair_issued[1]  286 um   322 um    48.6 fF
    tile_pair_issued[21]   u_tile7/pair_issued[0]  306 um   291 um    49.8 fF
    tile_pair_issued[3]    u_tile1/pair_issued[0]  240 um   220 um    37.1 fF

A scratch repair_design -max_wire_length 150 on 5_route with its
extraction (as the routed repair starts) found 7 slew violations, inserted
8 buffers in 10 nets, and left all three nets as they were, although each is
longer than 150 um. The net of u_tile7/pair_issued[2] got a buffer in
placement (place25636), and its register reads 95.9 ps. So the resizer
does not repair a net whose driver has no arc. Without the arc the top's
timing has no path through these pins either (report_checks -through them
finds none), so the spine's pair_issued registers behind bits 1 and 0 are
not timed at the top. Why write_timing_model leaves out these two arcs was
not looked into. The fix belongs in the tile's views.

A net left at the limit
-----------------------

u_spine_right/evict_data_out[158]_reg/D read 366.1 ps before the routed
repair. After the same scratch repair_design it read 320.0 ps, exactly the
limit, on the resizer's estimate of the changed net. Its driver place22818
(BUFx3) is 117 um from the register, and the new route took 179 um, 99.5
um of it on M2, which gave 350.7 ps.

Nets that the new routes made worse
-----------------------------------

The other 13 pins on four nets were under the limit before the routed
repair (294.1 to 315.7 ps), so its repair did not touch them. The routed
repair then routes every wire again from new guides, and these came out
longer. Their wire capacitance rose from 15.1 to 16.1 fF (u_vis/_2272_),
23.4 to 28.3 fF (right_pair_valid[0]), 17.2 to 18.5 fF (bus_pair_record[0])
and 37.6 to 40.0 fF (net25073), and each pin rose by 14 to 35 ps. No repair
runs after that routing, so nothing checks slew again before sign-off.

What was not done
-----------------

Neither cause was fixed here. The first needs the tile's Liberty to carry
the two arcs, or a buffer beside each of these tile pins at the top. The
other two need a slew margin in the repairs of the global routing and
routed repair stages, whose repair_design calls take none. The scratch
repair ran at SS alone, where the routed repair loads SS and FF, and it
found 7 violations where the stage's log counts 8.
