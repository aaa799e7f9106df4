Top placement: the spine register stages
========================================

Each spine adds one register stage between the hub and its arm of four tiles,
and the stage belongs where the spine leaves the corner quadrant. Then the
long wire to the tiles has a cycle of its own, and the store and dispatch
logic behind the stage stays in the corner quadrant.

Regions
-------

The stages were first kept by inclusive regions in the two mouths, as the tile
keeps its register file. Global placement stopped while it set up the first
region::

    [INFO GPL-0033] ---- Initialize Nesterov Region: u_spine_upper
    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
    Automatically adjusting to uniform density -0.0000.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Each band had about 9,000 um2 for 372 um2 of spine cells, so the region was far
from full. The placer seems to subtract the fixed area of the whole die (the
tiles, the memories and the notch's blockage) from the region's own area, which
leaves it a negative free area. The tile has no macros, so its region is not
affected.

Free placement
--------------

Without regions the placer spread each spine's registers from the corner
quadrant far into the arm, up to the tiles' pins. In one run the worst path
then left a store register, ran to an inverter in the upper arm at y = 418 um,
back to the corner quadrant, out to the right arm and back to the store, with
only four logic cells on the way::

    Startpoint: u_store/_14085_
    Endpoint: u_store/_14747_ (rising edge-triggered flip-flop clocked by core_clk)
    ...
    -104.9   slack (VIOLATED)

An earlier run of the same flow had happened to keep them near the mouths and
met timing, so free placement is not stable.

Fix
---

The floorplan now places each spine's 865 registers by script in its mouth
and fixes them: the upper arm's between its two tile columns below the tiles,
the right arm's at the left end of its trunk. They go in name order, so that a
bus stays together, at half density, so that a register that repair upsizes
still fits its slot. The spines' logic and buffers stay free.

=============================  ===============  ===============  ===============
top placement at SS            spine regions    free spines      fixed registers
=============================  ===============  ===============  ===============
global placement               GPL-0304         converged        converged
slack after global placement   none             -1,205.4 ps      -61.7 ps
worst setup slack, placed      none             -104.9 ps        -0.6 ps
total negative slack, placed   none             -619 ps          -0.8 ps
=============================  ===============  ===============  ===============

The worst slack after global placement of the free run came from ``scan_en``
before repair had buffered it, so only the placed figures compare. With the
registers fixed, 1,722 of the upper spine's 3,031 cells lie in its mouth and
959 along its channel, and 1,683 of the right spine's 3,438 lie in its trunk.
