Tile clock tree: where the routed insertion goes
================================================

The routed tile of run 52 reads 253.8 ps of clock insertion from its port at
SS (own check) against the 200 ps budget, while its clock stage read 200.5 ps
on placement estimates. This record finds where the difference sits and tries
two changes to the tree on run 52's scan database, judged on the global
routes. None of them is in the flow; the tile of run 52 stays the one that the
top is built on.

Measuring on the global routes
------------------------------

A scratch script (not committed) opens a ``5_1_grt`` database, estimates
parasitics from its global routes and reports the latest register clock pin
from the port's loads at SS, as ``check_clock_tree`` does at the clock stage.
On run 52's global routes it reads 265.3 ps (spread 116.6 ps over 6,600
sinks), against 258.2 ps in the final stage's report on extracted
parasitics, so the global routes show the growth. The latest pin there::

    Fanout    Cap   Slew  Delay   Time   Description
         2   17.8  107.4   56.8  501.2 v core_clk (in)
         2   12.8   26.8   47.7  548.9 v clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
        15   88.3   48.6   39.0  587.9 v clkbuf_1_0__f_core_clk/Y (BUFx24_ASAP7_75t_SL)
        16   55.7   47.1  112.6  700.6 v clkbuf_leaf_22_core_clk/Y (BUFx24_ASAP7_75t_SL)
        16   26.9   61.4   74.8  775.4 v u_sample_regs/g_entry[0].u_gate/u_icg_copy1/GCLK (ICGx4_ASAP7_75t_SL)
                   68.3   11.4  786.7 v u_sample_regs/g_entry[0].value[12]_reg/CLK (SDFHx1_ASAP7_75t_L)

Two steps carry the excess. The branch buffer ``clkbuf_1_0__f`` drives 15
leaf buffers spread over half the core (88.3 fF), and the wire to the leaf
plus the leaf's own delay take 112.6 ps; the leaf then drives 16 gate copies
within 50 um (55.7 fF), and the gate copy drives its 16 registers in 74.8 ps.

Trials
------

Both trials ran the flow's clock and global-routing stages (mode 2) on run
52's scan database in build folders of their own, four threads each.

===  ================================================  ===========  ===========  ===========  ===========
run  change to the tree                                clock stage  global       setup after  hold after
                                                       (ps)         routes (ps)  repair (ps)  repair (ps)
===  ================================================  ===========  ===========  ===========  ===========
52   flow: gate copies ICGx4, clusters of 16 in 50 um  200.5        265.3        -79.5        -33.3
54   gate copies ICGx5, clusters of 8 within 25 um     201.5        225.3        -106.0       -40.2
55   as 54, and -distance_between_buffers 30           200.8        232.9        -77.1        -55.1
===  ================================================  ===========  ===========  ===========  ===========

Run 54 took 40 ps off the routed insertion: its gate copies drive their 16
registers in 41.3 ps (ICGx5), and its leaves carry 8 copies each (20.4 fF).
What is left is the wire from the branch buffers to the leaves: its latest
pin goes through ``clkbuf_2_2_0`` (11 leaves, 64.4 fF), and its leaf's line
reads 90.9 ps for a load of 20.4 fF. Run 55's buffer distance put no buffer
on those branch nets (``clkbuf_2_1_0``: 17 leaves, 74.5 fF, 111.9 ps to the
leaf), and its insertion came out 7.6 ps worse than run 54's.

Run 54's detailed routing was started beside the top's and stopped by hand
after five rounds (27,071, 10,072, 9,927, 2,568 and 1,655 violations; run 52
read 26,966, 9,604, 9,877, 2,099 and 1,012), when the two routers held 38 GB
of the machine's 47 GB; it left no database.

What follows
------------

The tree's excess on the routed tile is in its upper levels: the builder
hangs 11 to 17 leaf buffers on each branch buffer across a quarter to half of
the core, and on M4 and M5 those nets are slow. Smaller gate-copy clusters
and a stronger gate (run 54) are worth 40 ps; the branch nets need a level of
their own, which no option tried here gave. Neither change is in the flow:
the top of run 53 is built on run 52's views, and a new tile means a new top.
