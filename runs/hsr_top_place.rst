Top placement: setup repair and the scan enable
===============================================

The top is placed at full size with the eight tiles as macros, timed at SS
with 5% OCV, 27 ps of setup uncertainty and ideal clocks. The tile views come
from the tile's placed database, so every figure that rests on them is an
estimate until the tile is routed.

Setup repair
------------

Placement with electrical repair alone left the primitive and visibility
ports short::

    Startpoint: prim_valid (input port clocked by core_clk)
    Endpoint: u_hub/_37207_ (rising edge-triggered flip-flop clocked by core_clk)
    ...
    -139.2   slack (VIOLATED)

``prim_valid`` reaches the ring's occupancy register through the handshake and
a 9-bit add and subtract, 16 cells after the port buffer, with 311 ps of the
cycle already spent outside. ``vis_ready`` enables all 264 visibility data
registers, so its 400 ps inside the block go to a buffer tree. Both are RTL
structure, and sizing closes them. The top's setup now asks the placement stage
for one ``repair_timing -setup`` after electrical repair. On the same database
it resized 110 cells, 95 of them to SLVT, and added three buffers, and the
worst slack went to +5.5 ps.

The scan enable
---------------

That run had ``scan_en`` unbuffered: 39 loads across the die at a slew of
8.7 ns, because the SDC held it by case analysis and repair skips a constant
net. The flow now names no mode and leaves ``scan_en`` free, and sign-off holds
it in each mode, as the tile does. Repair then stopped on the clock gates,
which the placement stage marked ``dont_touch``::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_hub/u_dispatch.u_record_gate/u_icg/SE' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en

The tile met the same stop, and the placement stage no longer marks them.

Leaving ``scan_mode`` free as well made paths that no mode has. The reset pins
reached the gated ready and valid outputs through the synchronisers' bypass
(``core_rst_n`` to ``vis_valid``, -78.2 ps), and ``scan_mode``, timed on
``core_clk``, reached ``apb_pready`` as a crossing held to one core period
against a 4 ns output budget (-3,284.9 ps). The flow therefore holds
``scan_mode`` low as func does and frees ``scan_en`` alone.

Tie cells
---------

Synthesis left one tie cell of each kind at the top level and one in the hub.
After placement the top's low tie drove 16 pins across the die, among them the
buffers of the unused scan outputs, at a slew of 3.05 ns, because repair skips
constant nets. The floorplan now gives every constant pin a tie cell of its own
(77 low and 204 high), which the placer puts beside it.

Figures
-------

======================================  =============  ============  =============  ===============
top at SS, placed, ideal clocks         electrical     setup repair  both test      ``scan_en``
                                        repair only                  pins free      free, own ties
======================================  =============  ============  =============  ===============
worst setup slack                       -139.2 ps      +5.5 ps       -3,284.9 ps    -0.8 ps
total negative slack                    -16,374 ps     0             -3,433 ps      -1.0 ps
worst hold slack at FF (not repaired)   -13.0 ps       -13.6 ps      -13.2 ps       -13.0 ps
``scan_en`` slew                        n/r            8.7 ns        n/r            buffered
cells, taps left out                    46,804         44,350        44,485         44,848
SLVT share                              1.5%           1.8%          1.7%           1.8%
======================================  =============  ============  =============  ===============

The first column was placed against an earlier, smaller tile (box of
501.12 um), the others against the current one (514.08 um). The last column
also has the spine registers fixed in their arms' mouths (see the record on
the spine stages). Its worst path runs from ``vis_ready`` through three logic
cells and seven buffers of the enable tree to a visibility data register.
Slew misses remain only where the tiles' constant ``pair_issued[1:0]`` reach
the spine registers (up to 501 ps against 320 ps), nets that never switch and
that repair skips.
