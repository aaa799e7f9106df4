Tile clock tree: insertion delay
================================

The clock tree stage builds the tree for ``core_clk`` on the placed tile of
run 12, then checks the latest rising-edge arrival at any register at SS
against the 200 ps that the top's balance assumes. No run has met it yet, so
the stage stops at that check and writes no ``4_cts.odb``. Timing repair,
routing and the final stage have not run on the tile.

The tile has 6,600 flops and 39 clock gates. Seven gated clocks carry most
of them (``u_setup`` stages 1 to 3 with about 1,000 sinks each, ``pair_clk``
with 1,007, and four more with 258 to 270), and the register file has 32 small
gated branches of about 34 sinks.

Runs
----

Every run estimated clock wires on M5 and clustered sinks. Figures are from
``report_clock_latency`` at SS with placement parasitics.

====  ==============================================  ===============  ========  ===========
run   tree buffers                                    latency (ps)     skew      result
====  ==============================================  ===============  ========  ===========
13    BUFx12 LVT, root BUFx12 LVT                     304.3 to 388.1   83.7 ps   over limit
14    BUFx16f and BUFx12f SLVT, root BUFx24 SLVT      264.0 to 337.8   73.8 ps   over limit
15    as 14, the balancing delay buffers removed      177.2 to 342.2   165.0 ps  over limit
====  ==============================================  ===============  ========  ===========

In run 13 the latest register was on the ungated branch, which the builder
had padded with five delay buffers to match the gated branches::

      44.8  933.6 ^ core_clk (in)
      41.6  975.1 ^ delaybuf_10_core_clk/Y (BUFx12_ASAP7_75t_L)
      24.3  999.5 ^ delaybuf_11_core_clk/Y (BUFx12_ASAP7_75t_L)
      ... three more delay buffers of about 23 ps
      22.0 1089.8 ^ clkbuf_regs_0_core_clk/Y (BUFx12_ASAP7_75t_L)
      ... four levels of the register tree
       0.3 1227.9 ^ u_ctrl/_1591_/CLK (DFFHQNx1_ASAP7_75t_L)

The port alone costs 45 to 50 ps at SS, because the SDC drives it with a
BUFx2 and its net is 14 fF long. SLVT buffers took 50 ps off (run 14).
Removing the padding (run 15) left the ``pair_clk`` branch as the latest, at
342 ps, and doubled the skew, so run 14 is the tree as it stands.

Open points
-----------

The same tree of run 14, saved and read into a fresh session with the M5
clock wire setting, times the latest register at 241.6 ps and the
``u_setup`` sinks at about 170 ps, against 338 ps in the session that built
it. The cause was not found. Until it is, the check runs in the building
session, where it reads the larger figure.

The next steps are to find that difference, to put a strong buffer next to
the clock pin so the port sees one short net, and to split the four branches
of about 1,000 sinks more finely under their clock gates.
