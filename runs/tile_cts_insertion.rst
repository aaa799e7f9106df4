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

Split clock gates
-----------------

Run 29 built the tree of run 14 on the scan database of run 18 and read
338.7 ps again, in the building session and in a fresh one alike, so the
difference noted before does not come back. Its path showed where the time
goes::

      59.2   59.2 ^ core_clk (in)
      39.0   98.2 ^ delaybuf_8_core_clk/Y (BUFx24_ASAP7_75t_SL)
      ... four more delay buffers of 23 ps
      25.9  242.0 ^ clkbuf_0_core_clk_regs/Y (BUFx24_ASAP7_75t_SL)
      ... two levels
       0.5  323.8 ^ g_lane[1].u_lane/_4219_/CLK (SDFHx1_ASAP7_75t_L)

The gated branches run through one ICGx1 each and then three levels of
buffers under the four gates of about 1,000 registers. The builder pads the
ungated registers with 115 ps of delay buffers to match them. The same three
levels put each gate's own clock pin 150 ps ahead of the registers that
launch its enable, and ``pair_valid`` into the arrival gate missed setup by
116.9 ps after the tree.

The clock stage now splits every gate before the tree (``split_clock_gates``
in flow/lib/clock_gates.tcl). Each gate becomes one ICGx4 SLVT copy for
every group of at most 16 registers by location, placed at the group's
centre and sharing the original's clock, enable and test enable. The tree is
built on the port's net alone, so every copy drives its registers directly,
and ``-balance_levels`` gives the ungated registers one level more. The
insertion is now counted from the loads of the clock port, because the
port's own 55 ps is the SDC's BUFx2 driving cell, which the top replaces by
its tree and the tile's views leave out.

====  ==================================  =============  ======  ========  ========  ============
run   gates and tree                      insertion      spread  WNS (ps)  hold      hold buffers
====  ==================================  =============  ======  ========  ========  ============
29    39 gates, tree of run 14            338.7 (port)   35.1    -116.9    -28.3     n/r
30    211 copies of at most 32            222.8          73.4    -48.4     -12.8     n/r
31    407 copies of at most 16, BUFx24    207.4          37.4    -44.4     -16.2     3,476
32    as 31, hold margin 5 ps             207.4          37.4    -33.5     -16.1     2,022
====  ==================================  =============  ======  ========  ========  ============

Insertion is in ps at SS on placement parasitics. Run 29 counts from the
port (before the change), the others from the port's loads. WNS and hold are
after the stage's repair. In run 30 a register-file gate drove 32 registers
over 37 fF at a slew of 100 ps, hence the groups of 16. Run 32 lowered the
hold margin of every repair after the tree from 10 to 5 ps, the figure by
which flat timing was found worse than a block alone, and buffers the gates'
shared enable nets by electrical repair before timing repair.

The tile's Liberty written from run 32's database gives a clock insertion of
235.0 ps at SS, more than the stage's 207.4 ps because the view's session
estimates the clock wires with the platform's blended resistance rather than
M5's. Both still miss the 200 ps budget.

Open points
-----------

The remaining setup misses of run 32 are ports: ``pair_record`` and
``fill_data`` into their registers and ``pair_valid`` into the arrival gate's
copies. The ungated registers stand about 36 ps after the mean at FF and the
gated ones about 30 ps before it at SS, so hold repair buffers the inputs into
the first group and setup misses on the second. The insertion is judged
again on the routed tile's extracted parasitics.
