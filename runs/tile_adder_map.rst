Tile synthesis: adder structure
===============================

The kit's adder map (``FAx1``, ``HAxp5``) is left out of synthesis, as the
sign-off notes advise for this kit at this clock, and ABC maps the tile for
delay at 888.8 ps. Yosys then builds the carry of every adder as a Brent-Kung
tree. We compared that with the Kogge-Stone carry tree that the flow tree ships
(``lcu_kogge_stone.v``, read where it lies), on the same tile RTL, before
placement and with ideal clocks at SS.

=======================  ==============  ===============
tile, synthesis only     Brent-Kung      Kogge-Stone
=======================  ==============  ===============
worst setup slack        +39.5 ps        +39.5 ps
cell area                5,596 um2       5,788 um2
cells                    45,035          47,605
SLVT share               5.6%            5.5%
=======================  ==============  ===============

The worst paths of the tile do not run through a wide carry chain, so the
faster tree gains nothing and costs 3.4% of area. We keep the Brent-Kung tree.
Wire delay was not part of this comparison.
