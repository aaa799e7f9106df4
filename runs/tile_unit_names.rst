Tile synthesis: unit names in the netlist
=========================================

The floorplan finds the register file by the instance path of
``hsr_sample_regs``, so every cell of the unit must carry that path into the
database. The first synthesis flattened the tile before mapping, on the
stand-in netlist that carried the tile's ports while the RTL was being written.

What we saw
-----------

The floorplan stage reported::

    register file: 32 cells, 8.4 um2, region 0.54 um high, 1% of the core

Only the 32 clock gates kept their path. ABC names every cell it makes
privately, and ``write_verilog`` renames private names to ``_N_``, so the flops
and muxes of the register file lost the unit's prefix.

Fix
---

The units of the tile (``hsr_pair_buffer``, ``hsr_tile_setup``,
``hsr_tile_issue``, ``hsr_lane``, ``hsr_sample_regs``, ``hsr_tile_ctrl`` and
``hsr_clock_gate``) now stay modules through mapping and in the netlist.
OpenROAD links the netlist flat with names such as ``u_sample_regs/_1234_``,
and synthesis writes ``1_synth.units`` with each unit's instance path. We also
tried naming the cells with ``autoname`` after a flat synthesis, which gave
the right prefixes but names of up to 936 characters and a 40 MB netlist.

Keeping the units apart also keeps each lane's pipeline registers its own,
and ``stat`` gives the cells per unit directly. The cost is that no logic is
optimised across a unit boundary. Most unit ports are registered, so little is
lost.

========================  ===============  ====================
stand-in netlist          flat             units kept
========================  ===============  ====================
register file cells       32               15,195
region share of the core  1%               40%
cells (all instances)     34,385           35,910
========================  ===============  ====================

The stand-in's figures say nothing about the tile itself.
