Top grid: straps on M6 and M7
=============================

Run 69's GDS broke two rules of the deck at the power grid: M6.W.2 (M6 at
most 640 nm wide across its direction; 2,256 markers) and V7.M7.EN.1 (V7
enclosed by M7 on two opposite sides; 315), every marker within a row of M8
straps (run record "Top: whole sign-off run"). The grid then went from its
M5 straps straight to the M8 straps with one stacked connection, whose M6
and M7 pads pdngen draws to the size of the crossing: an M6 pad 0.054 x
1.536 um, as tall as the 1.6 um M8 strap, and an M7 pad 0.032 um wide, as
wide as the V7 cut, with the kit's M8-to-M7 via rule giving M7 no enclosure.

The same run's static drop on VSS, 2.82% at the clock-root delay buffers by
the hub, sat in one row: the row along the bottom edge of the upper memories
in the channel at y 172.26 um. The memory grid kept the core's straps 0.54 um
from every side of a memory, so the core's M5 straps ended below that row's
VSS rail (at y 171.74 um) and the rail was tapped nowhere between x 176 and
204 um. The second drop spot, 11.0 mV at x 219 um, lies in the same row; VDD's
worst, 8.4 mV at x 40 um, lies in the same kind of row by the store's
memories. Every other place stayed under 7 mV (1%).

Commit 9520202 changes flow/hsr_top/pdn.tcl:

- M6 straps 0.608 um wide under each M8 strap (pitch 10.8 um, centred on it),
  and M7 straps 0.544 um wide across them on a 5.4 um pitch;
- each connection between neighbouring strap layers (M5-M6, M6-M7, M7-M8,
  M8-M9), so that every M6 and M7 shape of a via is a strap of its own;
- the memories' halo for the core grid 0.54 um at their left and right sides
  only, so that the core's straps reach their top and bottom edges.

Run 74: the top's floorplan stage, from run 69's synthesis netlist and the
tile's abstract, in a scratch build folder, three times (the last one with
the M6 offset that centres the straps under M8; pdngen reads an offset as a
strap's centre line). The grid's shapes on M5 to M8, by size, from an odb
script over the special wires of VDD and VSS::

    via M5 0.120x0.046 : 87937
    via M5 0.120x0.600 : 8277
    via M6 0.046x0.608 : 8277
    via M6 0.522x0.032 : 83
    via M6 0.522x0.608 : 6875
    via M7 0.544x0.054 : 83
    via M7 0.544x0.600 : 6875
    via M7 0.544x1.592 : 6864
    via M8 0.522x1.600 : 6864
    via M8 1.522x1.600 : 3456
    wire M5 width 0.120 : 565
    wire M6 width 0.032 : 4
    wire M6 width 0.608 : 99
    wire M7 width 0.544 : 191
    wire M8 width 1.600 : 96

No M6 shape is taller than 0.608 um and no M7 shape narrower than 0.544 um.
The four M6 wires 0.032 um tall are pdngen's channel repair along the right
arm's bottom edge, below the tiles (y 1.28 to 1.376 um); their 83 crossings
with M7 carry V6 cuts, and 85 of the 739 PDN-0110 warnings (no via inserted)
are theirs, where an M5 strap meets them and no V5 fits (run 69's floorplan
had 654 PDN-0110 warnings, every one of them M4 to M5 on a memory's pins, and
those are unchanged). In the channel by the hub, the core's VSS strap at x
184.98 um now runs to y 172.283 um and carries a via stack onto the rail at
y 172.26 um.

Neither the deck nor the drop analysis has been run on this grid: it takes
the top's rebuild from its floorplan (run 79). The M6 and M7 straps take
about 11% and 20% of those layers' tracks, where run 69's global routes used
6.4% of M6 and 2.2% of M7.
