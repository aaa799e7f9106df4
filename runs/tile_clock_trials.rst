Tile clock tree: where the routed insertion goes
================================================

The routed tile of run 52 reads 253.8 ps of clock insertion from its port at
SS (own check) against the 200 ps budget, while its clock stage read 200.5 ps
on placement estimates. This record finds where the difference sits and tries
changes to the tree on run 52's scan database, judged on the global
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

Second round: a deeper upper tree
---------------------------------

Runs 57 to 65 started again from run 52's scan database, each in a checkout
and build folder of its own, with run 54's gate copies (ICGx5, clusters of 8
within 25 um) and one more change each, and the same scratch script read the
clock on their global routes. The tree builder's log shows why the upper
tree stayed flat: its H-tree stops dividing once a region holds at most 15
clusters (``Stop criterion found. Max number of sinks is 15``), which left
two levels above 53 leaves. That bound follows the design's fanout limit, so
run 59 set ``set_max_fanout 6`` ahead of the tree. It gave four levels, but
the limit stayed in force for the stage's repairs, which added some 7,500
buffers on data nets; from run 60 on the limit is lifted again right after
the tree is built.

===  =======================================  ======  ===========  ===========  ===========  ===========
run  change on top of run 54's gate copies    tree    clock stage  global       setup after  hold after
                                              levels  (ps)         routes (ps)  repair (ps)  repair (ps)
===  =======================================  ======  ===========  ===========  ===========  ===========
54   none (first round)                       2       201.5        225.3        -106.0       -40.2
57   ``-num_static_layers 4``                 2       194.1        220.1        -133.3       -31.2
58   ``-sink_clustering_levels 2``            2       201.5        not run      not run      not run
59   fanout limit 6, kept through the stage   4       197.8        not run      not run      not run
60   fanout limit 6 for the tree alone        4       197.8        214.7        -133.4       -9.7
61   fanout limit 4 for the tree alone        5       202.9        223.9        -61.2        -24.2
62   fanout limit 10 for the tree alone       3       197.6        225.1        -128.5       -14.1
63   as 60, tree buffers BUFx16f and BUFx12f  4       190.5        212.9        -81.0        -11.9
64   as 60, tree buffers BUFx12f              4       188.3        202.8        -154.1       -9.1
65   as 64, root buffer BUFx12f               4       174.3        196.9        -108.4       -8.1
===  =======================================  ======  ===========  ===========  ===========  ===========

Runs 58 and 59 were stopped in global routing once their clock stages had
shown what they tried. A run with three static layers built the same tree as
run 57 and was stopped there too. With four levels each buffer drives four
to eight loads of about 20 fF, and the latest pin of run 64 on its global
routes reads::

    Fanout    Cap   Slew  Delay   Time   Description
         4   19.5   29.3   49.3  552.0 v clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         4   20.7   24.8   32.3  584.3 v clkbuf_2_0_0_core_clk/Y (BUFx12f_ASAP7_75t_SL)
         4   21.1   22.8   40.7  625.0 v clkbuf_4_2__f_core_clk/Y (BUFx24_ASAP7_75t_SL)
         8   21.6   23.5   32.1  657.1 v clkbuf_leaf_48_core_clk/Y (BUFx12f_ASAP7_75t_SL)
        16   26.9   52.4   38.8  696.0 v u_sample_regs/g_entry[16].u_gate/u_icg_copy1/GCLK (ICGx5_ASAP7_75t_SL)
                   73.2   18.6  714.5 v u_sample_regs/g_entry[16].value[13]_reg/CLK (SDFHx1_ASAP7_75t_L)

The slow wire from a branch buffer to its leaves is gone, and each stage now
costs its buffer's own delay; at these loads a BUFx12f is about 8 ps faster
than a BUFx24. A scratch estimate with M4 and M5 at half their resistance and
a quarter more capacitance, as a double-width rule on the tree would give,
moved run 52's global-route figure from 265.3 to 253.4 ps and run 54's from
225.3 to 227.4 ps, so a wider wire is not the remedy here.

What follows
------------

The tree's excess on the routed tile was in its upper levels: the builder
hung 11 to 17 leaf buffers on each branch buffer across a quarter to half of
the core, and on M4 and M5 those nets are slow. Run 65 reads 196.9 ps on its
global routes (spread 63.0 ps), against run 52's 265.3 ps, with four changes
to the tree: ICGx5 gate copies clustered by 8 within 25 um, a fanout limit of
6 while the tree is built, and BUFx12f for the root and every tree buffer.
Its latest pin::

    Fanout    Cap   Slew  Delay   Time   Description
         4   19.5   27.0   36.9  532.6 v clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_SL)
         4   20.3   24.3   31.3  563.8 v clkbuf_2_0_0_core_clk/Y (BUFx12f_ASAP7_75t_SL)
         4   20.5   24.2   37.6  601.4 v clkbuf_4_2__f_core_clk/Y (BUFx12f_ASAP7_75t_SL)
         8   21.6   23.6   32.6  634.0 v clkbuf_leaf_48_core_clk/Y (BUFx12f_ASAP7_75t_SL)
        16   29.8   57.1   41.4  675.4 v u_sample_regs/g_entry[5].u_gate/u_icg_copy1/GCLK (ICGx5_ASAP7_75t_SL)
                   81.3   21.1  696.5 v u_sample_regs/g_entry[5].value[14]_reg/CLK (SDFHx1_ASAP7_75t_L)

Run 52's figure fell from 265.3 ps on its global routes to 258.2 ps once
routed and extracted. If routing adds no more to run 65, its tree stays
within the 200 ps budget by a few picoseconds; no run has routed it yet.
None of these changes is in the flow: the top of runs 53 and 56 is built on
run 52's views, and a new tile means a new top.
