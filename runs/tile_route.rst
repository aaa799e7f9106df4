Tile routing: first pass
========================

The routing stage ran on the clock stage of run 32. Global routing found no
overflow, with M2 at 69% and M3 at 62% of capacity. Timing on the global routes
read far worse than on placement estimates, so the stage now repairs there
before detailed routing:

==============================  ==========  ===========  =========
tile at SS                      WNS (ps)    TNS (ps)     hold (ps)
==============================  ==========  ===========  =========
clock stage, placement RC       -33.5       -1,472       -16.1
global routes, before repair    -233.7      -36,757      -22.0
global routes, after repair     -287.3      -6,680       -43.5
routed, extracted (final)       -316.9      -13,209      -43.9
==============================  ==========  ===========  =========

Repair on the global routes added 327 buffers against 194 slew misses and
resized 667 cells. Its own estimate reached -66.4 ps, but the incremental
global route that follows put the worst path back at -287.3 ps. The worst
paths are the lanes' forwarding to the register file and back, and the
register-file gates' shared enables::

    Startpoint: g_lane[0].u_lane/_4274_
    ...
     2   54.6  465.3  145.9 1072.0 v u_sample_regs/_26227_/Y (OR3x1_ASAP7_75t_SL)
                614.1  151.3 1223.2 v u_sample_regs/g_entry[17].u_gate/u_icg_copy1/ENA (ICGx4_ASAP7_75t_SL)
    -287.3   slack (VIOLATED)

Detailed routing
----------------

The router's first two rounds took 24 and 29 minutes on four threads and
left 29,618 and then 11,547 violations. The third round had not ended after
another 40 minutes, so this pass stopped the router after two rounds (the
routing stage's detailed-route step on the saved global-route database, on six
threads) and went on to the final stage with what it left. The committed
stage allows 20 rounds.

The 11,547 markers are mostly M2 end-of-line keep-out (5,736), shorts (2,025)
and spacing (1,653), and 78% of them lie in the bottom 40 um of the tile,
where the register file's region and its lanes' forwarding wires are. By
20 um bins (x across, y up from the bottom)::

       57     4    16    14     5     0
      359    55   167   149    51     0
       51   182   247   427   114     0
      151   165   318   256    27     0
      364   502  1887   825   148    19
      145  1048  2448  1180   158     8

Final stage
-----------

Filler of all three flavours went in, since a row keeps the implant of its
cells, and the GDS was streamed with 202,282 instances. On extracted
parasitics the tree's latest register reads 245.6 ps from the port's loads at
SS, with 80.3 ps of spread, against 207.4 ps on placement estimates, so the
insertion budget of 200 ps is missed.

What is open
------------

The tile is not routable at this density in the register-file region within
a few rounds, and misses setup by 317 ps on its forwarding paths. Both point at
the RTL and the floorplan of the region rather than at settings: the lanes'
forwarding to every read port, the register file's read multiplexers kept
general at four lanes, and the enables shared by the gate copies.
