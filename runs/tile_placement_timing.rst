Tile placement: timing of the RTL revisions
===========================================

The tile RTL changed several times while the flow was brought up. Each
revision went through synthesis, floorplan and placement with the same flow,
timed at SS with 5% derates, 27 ps of setup uncertainty and ideal clocks. The
target at placement is a WNS no worse than -44 ps.

==========  =======  =============  ===========  ===========
revision    cells    placed WNS     placed TNS   worst path
==========  =======  =============  ===========  ===========
1           41,714   -43.2 ps (1)   -1,540 ps    not kept
2           41,714   -72.8 ps       -4,029 ps    pair slot select into setup
3           45,035   +17.9 ps       0            none failing
4           45,586   -15.7 ps       -50 ps       evict port registers
==========  =======  =============  ===========  ===========

(1) Global placement only, because the run stopped at the supply check.

Revision 2
----------

The worst path started at the pair buffer's slot pointer and ended in the setup
unit, through 24 cells::

    u_pair_buffer/_2060_/QN (DFFHQNx1_ASAP7_75t_L)        56.5
    u_pair_buffer/place6271/Y (BUFx6f_ASAP7_75t_L)  fanout 32   197.6
    u_pair_buffer/_1746_/Y (AOI21x1_ASAP7_75t_R)        250.9
    u_setup/_22119_/Y (NOR2x1_ASAP7_75t_R)              314.6
    ... 16 cells of an adder carry chain (AO21, AOI21, OAI21)
    u_setup/_23027_/Y (XNOR2x2_ASAP7_75t_R)             926.6
    u_setup/_27019_/D                          slack    -72.8

The slot pointer selects one of the two stored records for setup, so the 256
record bits wait for a buffer tree of fanout 32 before the edge and depth
arithmetic starts. In revision 3 this path was no longer among the worst, and
its placement met the clock with 17.9 ps to spare.

Revision 4
----------

Revision 4 met the clock inside the tile. Its worst paths were the evict data
ports, whose output registers sat away from their pins because the register
file's region kept them out. That is a floorplan matter, recorded with its fix
under the register-file placement.
