Top clock stage: the tiles' reset on a buffered tree
====================================================

Run 86's flat timing found the core reset from u_core_reset_sync into the
first register of tiles 4 to 7 short by up to 60.3 ps, where the top's
sign-off gave the same path +44.7 ps (run record "make signoff: run
through")::

    4   58.9   21.3   94.3  944.9 v wire34529/Y (BUFx24_ASAP7_75t_R)
    1    1.0   33.3  298.5 1243.4 v u_tile7/hold3993/Y (BUFx2_ASAP7_75t_R)

The cause is at the top. Since run 81 the clock stage gives the eight
core_rst_n pins a net of their own, driven by one BUFx16f beside the
reset's last gate, and leaves the rest to the electrical repair. A tile pin
has no slew limit in the tile's Liberty, so the repair only breaks the long
wires and hangs the pins wherever its buffers fall. At the end of run 84's
clock stage, wire27057 (BUFx16f, at 258, 177 um) drove the pins of u_tile4
and u_tile6 109 and 152 um away, and wire27056 (at 368, 119 um) those of
u_tile5 and u_tile7. The later repairs rebuilt this into the one BUFx24 of
the routed database, and u_tile7's pin saw 552.5 ps.

The change
----------

The clock stage (flow/hsr_top/clock.tcl, "The tiles' reset on a tree of
its own") now builds a tree. tile_reset_root, beside the reset's last gate
(_11_), drives an arm buffer at the centre of each arm's four pins in its
spine, and each arm buffer drives a BUFx4f placed at each tile pin (it is
legalised into the spine beside the pin). The pin buffers and their nets
are dont_touch, so the later repairs cannot remove them or rebuffer the
last few microns. The rest is left to the clock stage's repairs. Its
timing repair started at -196.1 ps on u_tile5/core_rst_n, the worst
endpoint then, and ended with the root sized up to a BUFx24, the right
arm's buffer to a BUFx16f, and two of its own buffers on each long wire to
an arm.

The first try stopped in the stage's supply check::

    [WARNING ODB-0383] tile_reset_u_tile7 is marked do not touch and will be skipped in global connections.
    Error: 4_cts.tcl, 41 16 supply pins are not on a supply net

global_connect skips a dont_touch instance, so the script now joins the
pin buffers' VDD and VSS itself before it marks them.

Clock stage on run 84's scan database
-------------------------------------

The whole clock stage (flow/lib/4_cts.tcl, 15 minutes) ran on a copy of
run 84's 3_scan.odb with the tile views of run 84. The tree as built::

    tile_reset_root      BUFx24_ASAP7_75t_SL   at  73.3, 178.2
    tile_reset_upper     BUFx12f_ASAP7_75t_R   at 129.6, 421.7
    tile_reset_right     BUFx16f_ASAP7_75t_SL  at 388.8, 122.0
    tile_reset_u_tile4   BUFx4f_ASAP7_75t_R    at 369.0, 176.0   (pin at 367.2, 175.6)
    tile_reset_u_tile7   BUFx4f_ASAP7_75t_R    at 409.1,  67.8   (pin at 410.2,  68.2)

and the path into u_tile7 at SS on the stage's placement estimates::

     2   27.0   18.1   30.6  531.9 v tile_reset_root/Y (BUFx24_ASAP7_75t_SL)
     1   14.2   30.2  103.0  634.9 v rebuffer29017/Y (BUFx6f_ASAP7_75t_L)
     1   28.2   33.1   59.2  694.2 v rebuffer29016/Y (BUFx6f_ASAP7_75t_L)
     4   39.7   30.7  108.6  802.8 v tile_reset_right/Y (BUFx16f_ASAP7_75t_SL)
     1    0.9   15.4   94.9  897.7 v tile_reset_u_tile7/Y (BUFx4f_ASAP7_75t_R)
                15.4    0.1  897.8 v u_tile7/core_rst_n (hsr_tile)
                             155.0   slack (MET)

Each tile pin at the end of the clock stage, at SS (slew, and setup slack
against the tile's Liberty), from an sta session on each stage database::

    =======  ==================  ==================
    pin      run 84              this trial
    =======  ==================  ==================
    u_tile0  202.5 ps, +257.7    16.5 ps, +129.1
    u_tile1   67.5 ps, +146.1    16.4 ps, +129.4
    u_tile2  216.9 ps, +252.5    15.8 ps, +136.2
    u_tile3   78.6 ps, +141.6    15.8 ps, +136.3
    u_tile4  258.7 ps, +239.5    16.4 ps, +148.4
    u_tile5   68.5 ps, +120.0    16.5 ps, +148.1
    u_tile6  273.7 ps, +234.2    15.4 ps, +155.3
    u_tile7   79.4 ps, +115.5    15.4 ps, +155.0
    =======  ==================  ==================

Hold at FF into u_tile7 is +342.6 ps (run 84: +365.9 ps). The smaller
setup slack against the Liberty on the short arm of each pair (u_tile0,
u_tile2, u_tile4, u_tile6) is the tree's own delay. In run 86's flat timing
the tile's first buffer behind the pin took 298.5 ps at 552.5 ps of input
slew, and at under 20 ps it should take a small part of that, but flat
timing was not run on this trial.

The stage's summary, against run 84's::

    summary stage 4_cts wns_ps -6.9 tns_ps -109.2 setup_slack_ps -6.9 hold_slack_ps -1.2 cells 54991     (run 84)
    summary stage 4_cts wns_ps -15.4 tns_ps -96.9 setup_slack_ps -15.4 hold_slack_ps -1.4 cells 56669    (trial)

The worst paths are now depth_st_ready into u_vis/depth_st_data (-15.4 ps),
where run 84 had vis_ready into u_vis/vis_data (-6.9 ps). The same clock
stage also took the change of run record "Top clock stage: clock gates at
the memories", which moves registers between gate copies, and run 81 had
ended on the depth_st_ready paths at -13.0 ps, so this is the spread of
these input paths from one placement to the next. No reset path is among
the worst.

Global routing
--------------

The global routing stage then ran on this clock database, with the
dont-use list of run record "Top: hold cells on the depth load ports" in
force (56 minutes). Each tile pin at its end, on the global routes'
parasitics::

    =======  ==================  ==================
    pin      run 84              this trial
    =======  ==================  ==================
    u_tile0  106.3 ps, +279.8    17.9 ps, +87.7
    u_tile1   87.3 ps, +187.6    17.6 ps, +86.0
    u_tile2  114.0 ps, +272.6    17.0 ps, +94.0
    u_tile3   92.2 ps, +181.9    16.7 ps, +92.5
    u_tile4  391.4 ps, +81.2     18.5 ps, +106.3
    u_tile5   73.3 ps, -48.8     18.6 ps, +104.9
    u_tile6  385.9 ps, +78.7     17.2 ps, +112.0
    u_tile7   75.9 ps, -54.3     17.1 ps, +110.7
    =======  ==================  ==================

The pin buffers kept their places and masters through the stage's three
repairs. The stage's summaries::

    summary stage 5_1_grt_before_repair wns_ps -281.0 tns_ps -55346.4 hold_slack_ps -30.4
    summary stage 5_1_grt_second_route  wns_ps -115.6 tns_ps -13752.5 hold_slack_ps -25.3
    summary stage 5_1_grt               wns_ps -72.1 tns_ps -19464.4 hold_slack_ps -10.9 cells 59598

against -74.4 ps, -7,565.2 ps and -12.9 ps for run 84, and -74.5 ps,
-3,926.6 ps and -16.7 ps for the same stage with the dont-use list on run
84's own clock database. The worst path at the end is vis_ready into
u_vis/vis_data[86] (-72.1 ps), where that run ended on the reset
synchroniser into u_apb_core/pair_sums (-74.5 ps). The total is the worse
one. Of 857 failing endpoints in an sta session on the database
(without the flow's bound on scan_en, so the APB's scan enable pins count
too), 246 are u_vis/vis_data, 219 are the store's memory inputs and 97 the
store's cleared registers, where the run without the clock stage change
has 469, with 216 in vis_data and 13 in the store. The clock stage of this
trial put in 3,963 hold buffers where run 84's put in 2,233 (run 82's:
6,270), and its port branches ended 3 to 10 ps before the mean, where
run 84's ended 4 to 11 ps after it. Whether the store's paths lost through the new clock
database or through the reset tree was not found.

What was not run
----------------

Detailed routing, the routed repair, sign-off and flat timing were not run
on this change, so the slew at the tile pins after routing and the flat
path into u_tile7/rst_n_reg are not known. The tree adds no reset latency:
no register stage was added.
