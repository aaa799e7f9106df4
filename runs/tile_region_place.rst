Tile floorplan: where the register file goes
============================================

The register file must sit in one region beside the lanes, within half of the
core. We compared three places for it on one synthesised netlist of the tile
(45,607 cells), with the same pins, grid and placement settings. Runs with 4
threads repeat exactly: the same netlist gave the same report twice, byte for
byte.

* A: a strip along the bottom of the core, under the lanes, next to the fill
  and evict pins at the bottom of the spine edge.
* B: a block in the corner of the spine edge, as tall as the fill and evict
  pins reach (50 um) and as deep as its density needs (66 um), with the lanes
  beside it and the fill and evict port registers inside.
* C: the strip of A, with the fill and evict port registers in the region too.

What we saw
-----------

B looked closest to the data flow, but it was the slowest. Global placement
keeps every other cell out of a region, so the lanes, the setup unit and the
pair slots were pushed into an L around the block, and the pair bus met the
setup logic across it::

    Startpoint: u_pair_buffer/_1370_
    Endpoint: u_setup/_32464_ (rising edge-triggered flip-flop clocked by core_clk)
                                 -49.7   slack (VIOLATED)

Where the port registers are not members, as in A, the evict output
registers (in ``hsr_tile_ctrl``) are kept out of the region and end up away
from their pins. In an earlier run with the strip, one such path was the worst
of the tile, and the corner block without its port registers (run 8) lost
39.3 ps on another::

    u_ctrl/_1299_/QN (DFFHQNx1_ASAP7_75t_L)   51.9
    output791/Y (BUFx2_ASAP7_75t_L)   20.9 fF  65.5
    evict_data[9] (out)                        36.7   slack -15.7

======================  ============  ============  ============
same netlist, placed    A strip       B corner      C strip and
                                                    port registers
======================  ============  ============  ============
region share of core    27%           30%           31%
worst setup slack       -1.8 ps       -49.7 ps      +0.2 ps
TNS                     -2.6 ps       -1,230 ps     0
hold at FF (ideal)      -5.2 ps       -5.1 ps       -5.2 ps
overflowed tiles (GPL)  0.17%         0.09%         0.17%
======================  ============  ============  ============

Fix
---

We keep C. The floorplan finds the fill and evict port registers by tracing
from the ports through buffers and inverters to the first flop (768 cells:
512 flops and the 256 inverters behind the evict flops' QN), and puts them in
the register file's group. Its worst paths are now the fill and evict ports,
with positive slack. The lanes' forwarding and the pair-slot select into setup
still come within 15 to 50 ps of the clock where the lanes are squeezed, so they
are the paths to watch.
