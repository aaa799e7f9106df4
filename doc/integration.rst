Brickyard-HSR integration notes
===============================

``hsr_top`` is an L-shaped ASAP7 macro that wraps the triangle setup unit of
one shader core on two sides. It takes primitive records from setup, loads and
stores depth with tile memory, and sends visibility to the pixel dispatcher.
Inside are eight copies of the hardened depth-test tile ``hsr_tile`` and nine
SRAMs. The macro has one supply (VDD and VSS) and two clocks, and it is closed
at 1.125 GHz at SS (0.63 V, 100 C).

The figures here come from run 84, the last full build of both levels, and
from its sign-off in runs 85 and 86, which gave the same figures to the digit.
They are listed in the run table "Implementation runs" and described in the run
records "make signoff: steps side by side" and "make signoff: run through". The
macro is not signed off (see `What is not signed off`_).

Outline
-------

The flow sizes both outlines from the synthesised netlist on every build. The
core of the tile is a square that holds its cells and taps at 52% utilisation
(flow/hsr_tile/floorplan.tcl). The bounding box of the top is a square whose
top-right quadrant is cut away as the notch. The quadrant grows in 2.16 um
steps until the L-shaped core holds the cells, taps, SRAMs and tiles at 54%
(flow/hsr_top/floorplan.tcl). Both cores sit 1.08 um inside their die.

The tile RTL has changed since run 84 (commit 4546b43), and the next build will
give a smaller tile and a smaller macro. Every coordinate in this section and
the next is a run 84 figure and will move with the outline.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - figure
     - run 84
   * - bounding box
     - 518.40 x 518.40 um
   * - notch, the top-right quadrant
     - x and y from 259.20 to 518.40 um
   * - die outline
     - (0, 0), (518.40, 0), (518.40, 259.20), (259.20, 259.20),
       (259.20, 518.40), (0, 518.40)
   * - die area
     - 201,553.9 um²
   * - utilisation of the L core, routed
     - 53.6%
   * - tile outline
     - 107.136 x 107.460 um

The upper arm (x below 259.20 um, above the corner) holds tiles 0 to 3, and
the right arm (y below 259.20 um, right of the corner) holds tiles 4 to 7. The
corner quadrant at the bottom left holds the SRAMs and the hub.

Pins
----

Every signal pin is a 0.192 x 0.024 um shape on the die edge, on M4 along the
vertical edges and on M5 along the horizontal ones. The order of the pins along
each edge is fixed by the pin-order files of the top (flow/hsr_top/pins_*.txt),
and their positions follow the outline. The macro has 908 signal pins.

.. list-table::
   :header-rows: 1
   :widths: 26 22 8 44

   * - edge
     - position, run 84
     - layer
     - ports, in order
   * - left edge, x = 0
     - y 84.4 to 242.0 um
     - M4
     - ``depth_st_`` (130), ``depth_ld_`` (130), ``apb_rst_n``, ``apb_clk``,
       ``apb_`` (77), ``scan_mode``, ``scan_en``, ``scan_in`` and
       ``scan_out`` [7:0] and [18:16], from the bottom up
   * - bottom edge, y = 0, under the corner quadrant
     - x 31.1 to 223.8 um
     - M5
     - ``vis_`` (266), ``core_rst_n``, ``core_clk``, from the left
   * - bottom edge, under the spine of the right arm
     - x 369.7 to 407.9 um
     - M5
     - ``scan_in`` and ``scan_out`` [15:8]
   * - left edge of the notch, x = 259.20 um
     - y 259.3 to 285.0 um
     - M4
     - ``prim_valid``, ``prim_ready``, ``prim_load``, ``prim_same``,
       ``prim_last``, ``prim_data[127:0]``, from the inner corner up
   * - bottom edge of the notch, y = 259.20 um
     - x 259.3 to 283.7 um
     - M5
     - ``prim_data[255:128]``, from the inner corner to the right

The primitive pins lie within 26 um of the inner corner, and triangle setup
should place its port registers there.

The LEF gives the macro's size as its 518.40 um box, since a LEF macro can
only have a rectangular size, and its obstructions follow the L. The flow
reads the die outline from the final database and obstructs every layer from
the implants to M7 over that outline alone, in two rectangles for run 84's L.
The notch carries no shape on any layer. On M8 the 96 M8 straps are
obstructions, on M9 the 96 M9 straps are the supply pins, and Pad has no
shape, so the tracks between the straps on M8 and M9 are left to chip routes.
No chip route over the abstract has been tried.

Note that the kit's technology LEF defines no OVERLAP layer, so the abstract
cannot give the L to a placer. OpenROAD's ``check_placement`` reports a cell
in the notch as an overlap with the macro's box, and the chip flow must allow
for that when it places the setup unit there.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - layer
     - top
     - tiles
   * - M1
     - cell rails
     - cell rails
   * - M2, M3
     - signals, rails on M2
     - signals, rails on M2
   * - M4, M5
     - signals and clock trees, pins, straps on M5
     - signals and clock tree, pins on M4, straps on M5
   * - M6, M7
     - signals and clock trees, also over the tiles, straps
     - not used
   * - M8, M9
     - power straps only
     - not used
   * - Pad
     - not used
     - not used

The sign-off routing check of run 86 finds no signal net above M7. In the
layout M8 and M9 carry nothing but the straps, which leave 6.0 um free between
one strap pair and the next, and nothing is drawn on Pad. The abstract leaves
those tracks to the chip (see `Pins`_).

Power grid
----------

Both levels run from the one supply. Each strap pitch below holds one VDD and
one VSS strap.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 16 12 30

   * - layer
     - direction
     - width
     - VDD to VSS spacing
     - pitch
     - where
   * - M1, M2
     - along the rows
     - 0.018 um
     - alternate by row
     - 0.54 um
     - every row, both levels
   * - M5
     - vertical
     - 0.12 um
     - 0.072 um
     - 5.4 um
     - both levels, 1.08 um pitch over the SRAMs
   * - M6
     - horizontal
     - 0.608 um
     - 2.592 um
     - 10.8 um
     - top
   * - M7
     - vertical
     - 0.544 um
     - 2.156 um
     - 5.4 um
     - top
   * - M8
     - horizontal
     - 1.6 um
     - 1.6 um
     - 10.8 um
     - top
   * - M9
     - vertical
     - 1.6 um
     - 1.6 um
     - 10.8 um
     - top, the supply pins

The supply pins of the macro are its M9 straps, 48 for each net in run 84. The
VSS straps start at x = 2.98 um and the VDD straps at x = 6.18 um, and both
repeat every 10.8 um. Over the upper arm and the corner they run from
y = 1.07 to 517.33 um, and over the right arm from y = 1.07 to 258.20 um. The
chip grid must join every one of them. Inside, the top's M6 straps land on
the tiles' M5 straps, which are the tile's supply pins, and the M5 straps over
the SRAMs cross their M4 supply pins.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 13 17 10 32 14 14

   * - clock
     - period, func
     - shift
     - pin, run 84
     - pin load at SS, Liberty of run 86
     - setup and hold uncertainty
   * - ``core_clk``
     - 888.8 ps (1.125 GHz)
     - 10 ns
     - bottom edge, x = 223.7 um, M5
     - 1.60 fF
     - 27 ps, 8 ps
   * - ``apb_clk``
     - 10 ns (up to 100 MHz)
     - 10 ns
     - left edge, y = 198.0 um, M4
     - 11.64 fF
     - 300 ps, 8 ps

The two clocks have no phase relation. They meet only in the APB slave, where
every crossing goes through a two-flop synchroniser. Timing uses 5% on-chip
variation early and late. ``apb_clk`` may stop between APB accesses. After a
core reset the block takes no record until ``apb_clk`` runs and CLEAR has
crossed.

The port budgets count from the mean clock arrival at the top's registers.
The chip's tree must reach the macro's clock pin early by that mean, so that
the port registers and the registers facing them see each edge at the same
time.

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - clock
     - corner
     - mean arrival at the top's registers, run 86 sign-off
     - insertion in the Liberty, minimum to maximum, run 86
   * - ``core_clk``
     - SS
     - 471.7 ps
     - 247.4 to 540.2 ps
   * - ``core_clk``
     - TT
     - 378.6 ps
     - 205.4 to 442.1 ps
   * - ``core_clk``
     - FF
     - 331.9 ps
     - 183.8 to 393.2 ps
   * - ``apb_clk``
     - SS
     - 168.5 ps
     - 114.2 to 123.2 ps
   * - ``apb_clk``
     - TT
     - 125.8 ps
     - 91.5 to 99.0 ps
   * - ``apb_clk``
     - FF
     - 103.9 ps
     - 79.8 to 86.8 ps

The Liberty figures are for the rising edge. The range at ``core_clk`` is
wide because the top's tree reaches the tiles' clock pins one tile insertion
delay (181.5 to 187.3 ps in the tile's Liberty, run 84) ahead of its own
registers. On run 84's final database the top's registers see ``core_clk``
between 462.9 and 567.2 ps at SS, and the port registers stand within 28.2 ps
of the mean, where 44.4 ps is allowed. Sign-off measures the mean with the
BUFx2 driver that it puts on every input, while the Liberty is written without
a driver on its inputs. The two columns are not directly comparable.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and may change at any time.
Each goes through a two-flop synchroniser in its own domain, assertion and
release alike, and every flop with a reset takes it synchronously. A reset must
be held low for at least four cycles of its clock with the clock running.
Either domain can be reset alone, and no order between the two is needed.

The latency below counts rising edges of the domain's clock after the pin
changes. Each figure is one edge longer when the synchroniser's first stage
resolves late. The counts follow from the RTL and the interface specification
(section Resets) and were not measured as such in any run.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - step
     - ``core_rst_n``
     - ``apb_rst_n``
   * - synchroniser
     - ``u_core_reset_sync`` on ``core_clk``
     - ``u_apb_reset_sync`` on ``apb_clk``
   * - synchronised reset changes, and the gated ready and valid outputs
       with it
     - edge 2
     - edge 2
   * - the top's flops take the reset
     - edge 3
     - edge 3
   * - the tiles' flops take the reset
     - edge 4, since each tile registers ``core_rst_n`` at its pin
     - not applicable
   * - with ``scan_mode`` = 1
     - synchroniser bypassed, the top's flops at edge 1, the tiles' at edge 2
     - synchroniser bypassed, the APB flops at edge 1
   * - pin timing in func
     - no external delay, pin to first stage within 888.8 ps, no hold check
     - no external delay, pin to first stage within 10 ns, no hold check
   * - pin timing in shift
     - an ordinary input with 4 ns of external delay
     - an ordinary input with 4 ns of external delay

A core reset drops every screen tile in flight together with its partial
depth-load, depth-store and visibility streams, and the tile memory side must
restart its own. ``prim_ready``, ``depth_ld_ready``, ``depth_st_valid`` and
``vis_valid`` stay low while the reset is in effect. After release the block
accepts no record until the CLEAR value has crossed to the core again (STATUS
bit 5). An APB reset returns CLEAR to its reset value and holds ``apb_pready``
low. The core keeps working through it with the CLEAR value that it holds, until
the reset value arrives after the release. The top bench's ``reset_core``,
``reset_apb``, ``reset_apb_intake`` and ``reset_response`` runs cover both
resets (Testbenches, Top runs).

Port budgets
------------

We close the macro against these external delays, counted from the mean clock
arrival at the top's registers (see `Clocks`_). Every input is driven by a
BUFx2_ASAP7_75t_R and every output carries a 5 fF load. The minimum delay
is 0 ps on every port. In shift the tester gets 40% of the 10 ns cycle to
drive and to sample every port, and the scan pins get 40% of their own clock in
func too.

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 17 17

   * - interface
     - ports
     - clock
     - func, in and out
     - shift, in and out
   * - primitive
     - ``prim_*``
     - ``core_clk``
     - 311 ps
     - 4 ns
   * - depth load and store
     - ``depth_ld_*``, ``depth_st_*``
     - ``core_clk``
     - 400 ps
     - 4 ns
   * - visibility
     - ``vis_*``
     - ``core_clk``
     - 445 ps
     - 4 ns
   * - APB
     - ``apb_*``
     - ``apb_clk``
     - 4 ns
     - 4 ns
   * - scan chains 0 to 17
     - ``scan_in[17:0]``, ``scan_out[17:0]``
     - ``core_clk``
     - 355.5 ps
     - 4 ns
   * - scan chain 18
     - ``scan_in[18]``, ``scan_out[18]``
     - ``apb_clk``
     - 4 ns
     - 4 ns
   * - resets
     - ``core_rst_n``, ``apb_rst_n``
     - own domain
     - see `Resets`_
     - 4 ns
   * - test mode
     - ``scan_en``, ``scan_mode``
     - none
     - held at 0
     - held at 1

Run 86's sign-off meets every budget at TT and FF, in shift and for hold. At
SS in func the depth-load inputs miss. The worst path, ``depth_ld_data[74]``
into the store's port register, is 25.3 ps short, and 22 endpoints miss in
all, some of them on paths inside the macro. The outputs meet at SS by 65.5 ps
at least.

Scan
----

Every flop except the reset and crossing synchronisers' own is on a scan
chain. No chain crosses a clock domain or a tile boundary, and no lockup latch
is needed.

.. list-table::
   :header-rows: 1
   :widths: 24 26 14 18 18

   * - ``scan_in`` and ``scan_out`` bits
     - chain
     - clock
     - flops, run 84
     - pins
   * - [2t] and [2t+1], t = 0 to 3
     - tiles 0 to 3, two chains each
     - ``core_clk``
     - 3,300 each
     - left edge
   * - [2t] and [2t+1], t = 4 to 7
     - tiles 4 to 7, two chains each
     - ``core_clk``
     - 3,300 each
     - bottom edge
   * - [16], [17]
     - the top's core registers
     - ``core_clk``
     - 4,409 and 4,408
     - left edge
   * - [18]
     - the APB registers
     - ``apb_clk``
     - 147
     - left edge

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 54

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - clocks
   * - func
     - 0
     - 0
     - as in `Clocks`_
   * - shift
     - 1
     - 1
     - both at 10 ns (100 MHz)

A load of the longest chain takes 4,409 shift cycles, or 44.1 us at 10 ns.
``scan_en`` is static within each mode, and sign-off holds it by case analysis
in both and makes no setup check from it. The flow buffers its tree across the
die and bounds it by one shift period. The test controller must change
``scan_en`` only with both clocks at the shift period and allow it a full shift
cycle to settle. The Liberty of run 86 still carries setup and hold arcs from
``scan_en`` to both clocks at the func period, because it is written from the
flow's constraints, where ``scan_en`` is free. Chip-level timing should hold
``scan_en`` and ``scan_mode`` by case analysis in each mode as sign-off does.

Run 86's shift simulations pass through both tile chains on the tile's netlist
and through the top's three chains, with each tile chain stood in by one scan
flop. That run checks how the top wires the 16 tile chains to its pins. No
simulation has shifted through the whole macro with the tiles' own netlists,
and no ATPG or fault coverage has been run.

Power
-----

Sign-off puts the macro at 183.4 mW at TT (0.70 V, 25 C) over the 24.3 us of
the top bench's workload run, in which screen tiles of 64 primitives cover the
whole screen tile with every pair ambiguous (run 86, the same figure as in run
85). The activity is annotated on all 194,369 pins from a simulation without
cell delays, which leaves out glitch power.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - part
     - TT, mW
     - basis
   * - the top's own cells, of which the clock network takes 16.3 mW, flops
       8.6 mW and logic 4.1 mW
     - 29.0
     - the workload's activity
   * - nine SRAMs, from their Liberty
     - 37.6
     - the workload's activity, typical models
   * - nine SRAMs, the fixed allowance of the top's limits (6 mW for each
       256x128 SRAM, 3 mW for each register file)
     - 45.0
     - assumed
   * - eight tiles at 8.973 mW each
     - 71.8
     - the tile's own sign-off run
   * - macro
     - 183.4
     -

Each tile counts with the power of its own sign-off run, which is the tile
bench's ``forward`` run (1.86 us), not the top's workload. The tiles' power at
the workload's activity has not been measured, and no power figure exists at SS
or FF.

Static IR drop
--------------

The static IR drop limit of 3% per rail is shared between the levels because
their drops add. The tile has 1% and the top 2%. Each level is analysed at TT
(0.70 V) with its own power and with ideal supplies at its own supply pins.

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 22 32

   * - level
     - share
     - VDD
     - VSS
     - ideal supplies at
   * - tile, run 84
     - 1%
     - 0.34% (2.35 mV)
     - 0.27% (1.90 mV)
     - its 20 M5 straps per net
   * - top, runs 85 and 86
     - 2%
     - 1.39% (9.71 mV)
     - 1.04% (7.26 mV)
     - its 48 M9 straps per net
   * - sum
     - 3%
     - 1.73%
     - 1.31%
     -

The top's worst VDD drop is at the hub's summary SRAM
(``u_hub/u_summary.u_summary_ram1``, at 208.3, 154.3 um) and its worst VSS
drop at tile 1 (55.5, 463.6 um). The drop of the chip grid down to the M9
straps comes on top of these figures. Neither level has been analysed at SS or
for dynamic drop, and no check judges electromigration.

Figures that rest on the SRAM models
------------------------------------

The kit's SRAM models are typical only (0.7 V, 25 C). At SS and FF the SRAMs
are timed with that view and a 10% derate either way. These figures rest on
the models and are estimates:

* every slack at SS and FF on a path into or out of an SRAM, and the
  minimum-period check of the SRAMs' clock pins
* the SRAMs' 82.6 mW, and with it the macro's 183.4 mW
* the top's static IR drop, which carries that power

Because every port is registered beside its pin, no port budget and no port
arc of the Liberty passes through an SRAM. The tile has no SRAM, and its
figures do not depend on these models.

What is not signed off
----------------------

The tile's sign-off on run 98 ends SIGNOFF OPEN with 25 checks passing and
slack its only open item. The top's, run 86 on run 84's databases, ends
SIGNOFF OPEN with 22 checks passing. Every failing item is on the project's
pending list. The project's own flat-timing check misses too, on run 84.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - level
     - check
     - figure
   * - tile
     - slack
     - setup -0.35 ps at SS on one endpoint inside the tile (run 98); every
       port path and every hold item meets
   * - top
     - routing
     - 54 rule markers and 10 shorts
   * - top
     - drc
     - 4 markers on M4 in the 541 of 2,704 windows that the deck ran on
   * - top
     - lvs
     - 5 shorts in the GDS, none into a tile
   * - top
     - slack
     - setup -25.3 ps at SS in func on 22 endpoints (see `Port budgets`_)
   * - top
     - clocks
     - clock-pin slew at TT up to 123.8 ps against 60 ps, on 22 pins
   * - top
     - electrical
     - 17 pins over the 320 ps slew limit at SS
   * - top
     - levels
     - open for as long as the tile is open
   * - top with tiles
     - flat timing
     - setup -201.7 ps at SS inside the tiles, the synchronised core reset
       into tiles 4 to 7 short by up to 60.3 ps, ``scan_out[6]`` out of tile 3
       short by 3.9 ps, hold -2.2 ps at FF inside the tiles

The reset miss is hidden from the top's sign-off, which reads +44.7 ps on the
same path. One BUFx24 drives the reset pins of the four tiles in the right arm
over a long wire, and the edge reaches tile 7 with a slew of 552.5 ps. The
tile's Liberty gives its setup on ``core_rst_n`` as a single value and sets no
slew limit on any pin. It cannot show the slower first buffer inside the tile.

Some things are judged by no check at all:

* antenna rules, which the kit does not have
* LVS at device level, since the kit has no LVS deck (the GDS metal is traced
  to the cells' pins, the SRAMs are taken as their LEF pins, and the tiles are
  not checked inside at the top)
* DRC outside the windows drawn (541 of 2,704 at the top, 36 of 121 in the
  tile)

The gaps in power, IR drop and scan are given in their own sections.

``make handoff`` writes the hand-off views of both levels from their final
databases. The views of run 86, from run 84's databases, carry every open item
above and have not been released.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - files, for each level
     - written by
   * - layout, netlist, parasitics
     - ``.gds``, ``.v``, ``.spef``
     - the final stage
   * - tile abstract
     - ``hsr_tile.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, M1 to M5 obstructed over
       the bounding box of the tile's shapes
   * - top abstract
     - ``hsr_top.lef``
     - flow/lib/abstract.tcl, obstructions over the L (see `Pins`_), checked
       against the final database and read back in OpenROAD
   * - timing
     - ``_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``write_timing_model``, one corner a session, 320 ps input slew limit
   * - constraints
     - ``_func.sdc``, ``_shift.sdc``
     - ``write_sdc``, one mode a session
   * - tile pin order
     - ``hsr_tile_pin_order.txt``
     - from ``hsr_tile.lef``, checked against the tile's pin-order file

The top's LEF in run 86 still obstructed every layer from M1 to Pad over the
whole box. The abstract described in `Pins`_ was written by the present flow
from run 84's final database, where its check and its read-back passed. The
top's Liberty has 910 pins and 423 setup and 433 clock-to-output arcs at SS. It
has not been checked against the top's own timing.
