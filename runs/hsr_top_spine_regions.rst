Top placement: no regions for the spine stages
==============================================

Each spine's register stage was first kept by an inclusive region in the band
where its arm leaves the corner quadrant: under the upper arm's tiles, and
along the right arm's top edge under the notch. The tile uses the same kind of
region for its register file.

What we saw
-----------

Global placement stopped while it set up the first region::

    [INFO GPL-0033] ---- Initialize Nesterov Region: u_spine_upper
    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
    Automatically adjusting to uniform density -0.0000.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Each band had about 9,000 um2 for 372 um2 of spine cells, so the region was far
from full. The placer seems to subtract the fixed area of the whole die (the
tiles, the memories and the notch's blockage, about 150,000 um2) from the
region's own area, which leaves it a negative free area. The tile has no
macros, so its region is not affected.

Fix
---

The spines have no region. The timing-driven placer puts each spine's
registers between the hub and its four tiles, which is where the bands were.
In the placed run the upper spine's cells centre on (138, 293) um and the
right spine's on (264, 142) um, at the mouths of their arms.

==================  =====================  ==================
placement           spine regions          no regions
==================  =====================  ==================
global placement    GPL-0304, no result    converged
==================  =====================  ==================
