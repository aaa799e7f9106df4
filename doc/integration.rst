Brickyard-HSR integration notes
===============================

Brickyard-HSR (``hsr_top``) is an L-shaped ASAP7 macro that wraps the triangle
setup unit of one shader core on two sides. It takes primitive records from
setup, loads and stores depth with tile memory, and sends visibility to the
pixel dispatcher. These notes list what the macro needs from the chip around
it. The outline and pin positions are planned figures until RTL freeze, and no
hand-off view has been built yet.

Outline and notch
-----------------

The bounding box is planned at about 414 x 414 um. Its top-right quadrant,
about 207 x 207 um, is the notch for the setup unit, and the macro fills the
other three quadrants. The final outline is set from the first synthesis at
RTL freeze.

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
specification. Chain lengths are planned at about 1,900 flops for each tile
chain and 2,300 for each top chain, and are fixed by scan insertion, which has
not been run yet.

Hand-off views
--------------

==================  ==========================================  ==============
view                contents                                    status
==================  ==========================================  ==============
GDS                 ``hsr_top`` with the eight tiles merged     not built yet
LEF                 abstract with pins, straps and blockages    not built yet
Liberty             one per corner (SS, TT, FF)                 not built yet
netlist             Verilog of ``hsr_top`` and ``hsr_tile``     not built yet
SPEF                per corner, top and tile                    not built yet
SDC                 modes func and shift                        not built yet
tile pin order      the tile's pins along its pin edge          not built yet
run records         flow runs and their figures                 none yet
==================  ==========================================  ==============

The kit's SRAM models are typical only (0.7 V, 25 C), so every SS or FF figure
on an SRAM path in these views will be an estimate.
