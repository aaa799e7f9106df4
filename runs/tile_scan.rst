Tile scan insertion
===================

The scan stage starts from the placed tile of run 12. It replaces each of the
6,600 ``DFFHQNx1`` flops with ``SDFHx1`` of the same flavour and name, and
stitches them by location into two chains of 3,300 flops, from ``scan_in[0]``
and ``scan_in[1]`` to ``scan_out[0]`` and ``scan_out[1]``. The flops are split
by height, because the register file fills the bottom of the core. Each chain
runs out in a serpentine from the row nearest the scan pins and comes back
along a 10 um strip at the pin edge. The scan inputs get a port buffer, and
the chain's last QN takes the place of the tie on the scan output's port
buffer. ``SDFH`` has only QN, so every flop inverts the data it shifts.

First run: the scan enable as one net
-------------------------------------

The first run connected every SE pin to the net behind the ``scan_en`` port
buffer and left the buffering to ``repair_design``. It strung its buffers one
after the other along the net::

    [INFO RSZ-0038] Inserted 121 buffers in 1 nets.
     57   71.4   71.3   82.4 1166.1 ^ wire3927/Y (BUFx24_ASAP7_75t_R)
               101.4   25.6 1191.7 ^ u_sample_regs/_27097_/SE (SDFHx1_ASAP7_75t_L)
                            -381.6   slack (VIOLATED)

The stage now builds its own tree. The SE pins are split at the median of
the longer side until a group holds at most 32, with a ``BUFx4f`` at the
centre of each group, and the same again for the buffers. The 6,600 pins sit
under two levels of 264 buffers, and the worst SE pin has 422 ps of slack.

Second run: the scan outputs
----------------------------

With the tree in place, the chains still ran from the middle of the core to
its top and bottom rows. The last flop of each chain then drove a long wire to
its scan output, which has the 700 ps output delay of every tile output::

     2   22.4  288.2  164.1  164.1 ^ u_setup/_31960_/QN (SDFHx1_ASAP7_75t_L)
     1    5.3   43.6  108.4  272.5 ^ _103_/Y (BUFx2_ASAP7_75t_L)
                            -111.2   slack (VIOLATED)

Each chain now comes back along the strip at the pin edge, so that both ends
are within about 10 um of the pins. ``scan_out[0]`` has 21.4 ps of slack and
the scan inputs 91.8 ps.

Result
------

==========================  ===========  ===========  ===========  ===========
figure                      placed       first run    second run   stage now
==========================  ===========  ===========  ===========  ===========
WNS at SS (ps)              -1.7         -381.6       -111.2       -24.9
TNS at SS (ps)              -1.7         -277,681     -264.1       -63.8
hold at FF, ideal (ps)      -5.3         -0.2         -0.1         -0.1
cells                       45,427       45,549       45,695       45,695
cell area (um2)             5,575.8      6,102.5      6,088.7      6,088.7
==========================  ===========  ===========  ===========  ===========

Scan adds 9.2% of cell area, most of it in the wider flops (1.35 um against
1.08 um), and 268 cells: 264 scan enable buffers, two scan input buffers and
three from ``repair_design``, less the removed tie. Legalisation moved cells
by 1,966 um in total and at most 2.6 um, and the check of the placement passed.

The worst path is now inside lane 0, through the register file's read
multiplexer, at -24.9 ps. The scan flop's clock-to-output on that path is
109.6 ps against 96.8 ps for the plain flop, and its setup time is 23.5 ps
against 7.7 ps. The stage repairs no setup, and the clock tree stage must
recover these paths along with hold.

Shift simulation
----------------

``make scan-shift`` simulates the scanned netlist with ``scan_en`` held at 1.
It shifts 3,320 pseudo-random bits into each chain and checks that each bit
is at the scan output, inverted once for every flop it passed, exactly
3,300 edges after the first flop took it:

::

    chain 0: 3300 flops, 3320 bits checked, 0 wrong
    chain 1: 3300 flops, 3320 bits checked, 0 wrong
    build 52 s, simulation 0 s
    PASS scan_shift: chains of 3300 and 3300 flops shift 3320 and 3320 bits through

It runs under Verilator with the kit's gate models. The kit's scan flop and
clock gate models compile under Verilator 5.046, but a three-flop test chain
showed each flop passing its input through within the same clock edge, so
the check uses its own models of both, written from the functions in the
kit's Liberty. With ``--simulator icarus`` it runs the kit's models alone,
which passed on the same netlist in 15 minutes.

On a copy of the netlist with the SI pins of two flops of chain 0 swapped
(``u_issue/_3276_`` and ``u_sample_regs/_27038_``) it failed as it should::

    chain 0: 3300 flops, 3320 bits checked, 1683 wrong
    chain 1: 3300 flops, 3320 bits checked, 0 wrong
    FAIL scan_shift: a chain did not shift the pattern through

It also fails when the netlist, the chain report or the simulator is missing.

Not checked
-----------

Hold on the chains is not judged until the clock tree is built, and each hop
from QN to SI is a short path. Shift mode, with ``scan_en`` held at 1, is not
timed by the stage, and the capture of functional data through the scan flops
is left to sign-off's equivalence check.
