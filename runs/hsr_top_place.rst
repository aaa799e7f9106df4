Top placement: setup repair and the scan enable
===============================================

The top is placed at full size with the eight tiles as macros, timed at SS
with 5% OCV, 27 ps of setup uncertainty and ideal clocks. The tile views come
from the tile's placed database (``3_place``), so every figure that rests on
them is an estimate until the tile is routed.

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
it resized 110 cells, 95 of them to SLVT, and added three buffers.

The scan enable
---------------

The first placed top had ``scan_en`` unbuffered: 39 loads across the die at a
slew of 8.7 ns, because the SDC held it by case analysis and repair skips a
constant net. The flow now leaves ``scan_en`` and ``scan_mode`` free, and
sign-off holds them in each mode, as the tile does. Repair then stopped on the
clock gates, which the placement stage marked ``dont_touch``::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_hub/u_dispatch.u_record_gate/u_icg/SE' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en

The tile met the same stop, and the placement stage no longer marks the clock
gates.

Figures
-------

=====================================  ===============  ===============
top at SS, placed, ideal clocks        electrical only  setup repair
=====================================  ===============  ===============
worst setup slack                      -139.2 ps        +5.5 ps
total negative slack                   -16,374 ps       0
failing endpoints                      357              0
worst hold slack at FF (no repair)     -13.0 ps         -13.6 ps
cells (taps left out)                  46,804           44,350
SLVT share                             1.5%             1.8%
=====================================  ===============  ===============
