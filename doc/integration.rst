Brickyard-HSR integration notes
===============================

Brickyard-HSR (``hsr_top``) is an L-shaped ASAP7 macro that wraps the triangle
setup unit of one shader core on two sides. It takes primitive records from
setup, loads and stores depth with tile memory, and sends visibility to the
pixel dispatcher. These notes list what the macro needs from the chip around
it. The outline follows the frozen RTL (see the README); the hand-off views
are built by ``make handoff`` and have not been released.

Outline and notch
-----------------

The flow sizes the outline from the synthesised netlist at the specification's
utilisation: 54% over the L-shaped core at the top, 52% in the tile. On the
frozen RTL the bounding box is 518.40 x 518.40 um. Its top-right quadrant,
259.20 x 259.20 um, is the notch for the setup unit, and the macro fills the
other three quadrants: a die of 201,553.9 um² (the L core of 199,319 um² holds
cells, memories and tiles at 53.8%). Each tile is 107.136 x 107.460 um
(11,512.8 um², its core 104.976 x 105.300 um at 51.8%). These are the figures
of the floorplan stage (runs 46 and 48 in runs/README.rst); the pin positions
are those of flow/hsr_top/pins_*.txt and flow/hsr_tile/pin_order.txt.

Pins
----

==========================================  =======================================
edge                                        ports
==========================================  =======================================
notch's left and bottom edges, next to      ``prim_`` (261 pins)
the inner corner
bottom edge, below the corner quadrant      ``vis_`` (266), ``core_clk``,
                                            ``core_rst_n``
left edge                                   ``depth_ld_``, ``depth_st_`` (260),
                                            ``apb_`` (77), ``apb_clk``,
                                            ``apb_rst_n``, ``scan_`` (40)
==========================================  =======================================

The macro is closed with these external delays, counted from the mean clock
arrival at its own port registers. Every port is timed with a BUFx2 driver and
a 5 fF load, and every minimum delay is 0 ps.

=================================  ===========  =========
ports                              clock        delay
=================================  ===========  =========
``prim_``                          core_clk     311 ps
``depth_ld_``, ``depth_st_``       core_clk     400 ps
``vis_``                           core_clk     445 ps
``apb_``                           apb_clk      4 ns
=================================  ===========  =========

Clocks and resets
-----------------

``core_clk`` runs at 1.125 GHz and ``apb_clk`` at up to 100 MHz, with no
phase relation between them. In scan shift both run at 100 MHz. The macro's
Liberty will give the insertion delay of ``core_clk``, and the chip's tree must
balance the macro's clock pin against setup, tile memory and the dispatcher
with it.

``core_rst_n`` and ``apb_rst_n`` are active low and may change at any time,
because both are synchronised inside. Each must be held low for at least four
cycles of its own clock with that clock running. Either domain can be reset
alone, and no order between the two resets is needed. In ``scan_mode`` the
reset pins drive the flops directly.

Power
-----

The macro has one supply, VDD and VSS. Its main straps run on M8 and M9, and
the chip grid connects to them. The static IR drop
budget of 3% is counted from those straps inward, so the chip grid's own drop
comes on top of it. The nine SRAMs are assumed at 45 mW in total, all in the
corner quadrant. The power of the tiles and the top logic has not been measured
yet, and the strap pitch and pin shapes are not fixed until the power grid is
built.

Layers
------

Signals of the macro stay on M1 to M7, and the tiles inside stop at M5. Above
M7 the macro has only its power straps on M8 and M9, and GPU-level routes may
cross the macro on those layers in the tracks between the straps. The LEF will
block M1 to M7 over the whole outline and show the M8 and M9 straps.

Scan
----

The macro has 19 chains on ``scan_in[18:0]`` and ``scan_out[18:0]``, with
``scan_en`` and ``scan_mode``. Chain 18 shifts on ``apb_clk`` and the others
on ``core_clk``. The assignment of chains to tiles is given in the interface
specification. Scan insertion stitches each tile's flops into two chains of
about 3,300 and the top's core flops into two chains of about 4,400, with the
APB domain's 147 flops on chain 18; the reset synchronisers' flops are on no
chain (figures of the scan stage, runs/README.rst).

``scan_en`` is static in each mode: 0 in func and 1 in shift, where both
clocks run at 10 ns. The sign-off constraints hold it by case analysis in
both modes, so no setup check from it is made there. The flow builds its
distribution across the die against one shift period (10 ns) from the clock
stage on, and repairs its hold as an ordinary input. The chip's test
controller should change ``scan_en`` only with the clocks at the shift
period and allow it that cycle to settle.

Hand-off views
--------------

``make handoff`` builds these into build/handoff from the final databases of
both levels. None has been released: the design has not passed sign-off (see
the README's open items).

==================  ==========================================
view                contents
==================  ==========================================
GDS                 ``hsr_top`` with the eight tiles merged
LEF                 abstract with pins, straps and blockages
Liberty             one per corner (SS, TT, FF)
netlist             Verilog of ``hsr_top`` and ``hsr_tile``
SPEF                top and tile
SDC                 the constraints as the timer holds them
tile pin order      the tile's pins along its pin edge
run records         runs/README.rst and the records it names
==================  ==========================================

The kit's SRAM models are typical only (0.7 V, 25 C), so every SS or FF figure
on an SRAM path in these views will be an estimate.
