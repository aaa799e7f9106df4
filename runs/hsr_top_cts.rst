Top clock trees: tiles and memories off the builder's macro tree
================================================================

The top's clock stage runs on the scan database of run 35. The tiles' views
for these runs come from the tile's clock stage (run 32), whose Liberty gives
235.0 ps of clock insertion at SS, so every balance figure here rests on that
estimate until the routed tile's views replace it.

The builder's own tree
----------------------

With the tiles' and memories' clock pins left on the net, the tree builder put
them on a macro tree of their own, a chain of fanout-one buffers to the tiles,
and then padded the register tree with 23 delay buffers to match it::

      53.0   53.0 ^ core_clk (in)
      23.4  142.6 ^ delaybuf_167_core_clk/Y (BUFx24_ASAP7_75t_SL)
      ... 22 more delay buffers of 22 ps
      22.1  654.3 ^ clkbuf_regs_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
      ... eight levels
       0.9  904.5 ^ u_hub/_35696_/CLK (DFFHQNx1_ASAP7_75t_L)

The latest register was clocked 973.5 ps after the edge, and the spread over
the top's registers was 780 ps (run 36). One leaf drove four tiles over 91 fF
at a slew of 364 ps.

Own tile branch and balance
---------------------------

The clock stage (flow/hsr_top/clock.tcl) now takes the tiles' and memories'
clock pins off before the tree. Each memory goes back on the nearest leaf of
the register tree. The tiles get a branch of their own from the tree's root:
one buffer for each arm at the centre of its four tiles, one buffer beside
each tile's pin, and repeaters on the long wires. The tiles' flops are then
taken to stand one tile insertion delay after their pins, read from the
tile's SS Liberty, and BUFx24 delay stages go on the early side, a round at a
time, until both sides are within 20 ps.

===  ==========================================  ==========  ==========  ========  ========  ============
run  tree                                        registers   tile flops  WNS (ps)  hold      hold buffers
===  ==========================================  ==========  ==========  ========  ========  ============
36   builder's macro tree                        973.5 max   n/r         n/r       n/r       n/r
37   own tile branch, before balance             483.6 mean  618.7       n/r       n/r       n/r
38   own tile branch, five balance stages        603.4 mean  616.5       -344.4    -3.4      7,907
===  ==========================================  ==========  ==========  ========  ========  ============

Arrivals are at SS on placement parasitics. Run 37 built the tree only. Run
38 is the stage as it stands. The tree's latest register reads 613.2 ps from
the port's loads and the spread over the top's registers is 111 ps, measured
by flow/checks/clock_targets.tcl (registers 502.9 to 613.9 ps, memory pins
560.1 to 605.5 ps, tile flops 547.9 to 557.2 ps).

What failed
-----------

Run 38's worst setup paths run from ``scan_in[14]`` to ``u_tile7``. The port
buffer drove the tile's pin across the die with no repeater, 91.8 fF at a
slew of 1,750 ps, because a tile's pin carries no slew limit that repair
would see. Electrical repair after the tree now puts repeaters on every net
over 150 um. Hold repair started from -105.8 ps on scan inputs inside the
visibility unit and ended at -3.4 ps with 7,907 buffers, about seven times the
plan's estimate of 1,100.
