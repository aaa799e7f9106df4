Top scan insertion
==================

The scan stage starts from the placed top of run 28. It replaces 8,964 of the
top's 8,978 flops with ``SDFH`` flops of the same drive and flavour, and
stitches them by location into the top's three chains. Each flop's clock is
found by tracing its clock pin back through buffers and clock gates to a port.
The 8,817 ``core_clk`` flops are split by height into chain 16 (the upper
4,409) and chain 17 (the lower 4,408), and the 147 ``apb_clk`` flops form
chain 18. The fourteen flops of the seven synchronisers (two
``hsr_reset_sync`` and five ``hsr_sync``) stay plain flops on no chain, as the
specification asks, so no chain can end on a first stage. The tiles' chains on
bits 15 to 0 are not touched.

::

    scan enable: 8964 pins under 2 levels of buffers
    chain 16: 4409 flops on core_clk
    chain 17: 4408 flops on core_clk
    chain 18: 147 flops on apb_clk
    off the chains: 14 synchroniser flops

The chain plan, the synchronisers, the band height and the setup repair below
are the top's own scan settings. The tile has none and keeps its two chains of
3,300. We ran its scan stage on its placed database with the shared script
before and after the change, and the netlist, the chain members and the
figures of run 18 came out the same.

First run: one row at a time
----------------------------

The tile's order, a serpentine row by row, suits a core packed with flops. The
top has a few flops to a row across the whole L, so consecutive flops were
often far apart. The core chains took 100 mm of wire, with one hop in a hundred
over 95 um, and a long hop loads the functional output it starts from::

     3   24.4  307.5  182.2  182.2 ^ u_vis/_7873_/QN (SDFHx1_ASAP7_75t_L)
     ...
                             -115.3   slack (VIOLATED)

Second run: bands of 32 rows
----------------------------

The serpentine now walks a band of 32 rows (8.64 um) as if it were one row. The
core chains take 23 mm of wire, and one hop in a hundred is over 11 um. The
worst path is the same visibility logic, now from a flop whose hop adds little
load. It still pays the scan flop's slower clock-to-output (69.1 ps) and
setup (23.1 ps), as the tile did, and misses by 23.5 ps.

Third run: setup repair
-----------------------

Placement closed these paths with one ``repair_timing -setup``, so the scan
stage now runs the same repair for the top. It swapped 223 cells to a faster
flavour, sized up 6 and added three buffers::

    [INFO RSZ-0051] Resized 229 instances: 6 up, 0 up match, 0 down, 223 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.

The 16 paths left all run from ``vis_ready`` through its enable tree to the
visibility registers, the worst at -3.4 ps. The SLVT share went from 1.8% to
2.3%.

The chains' own paths have margin. The scan inputs reach their first flops
with 330.8 ps (chain 16) and 398.4 ps (chain 17) to spare, and the last flops
reach ``scan_out[16]`` and ``scan_out[17]`` with 147.5 ps and 242.2 ps. The
worst hold on an SI pin at FF is +10.4 ps, and the scan enable reaches every
SE pin with at least 155.7 ps to spare. The worst hold overall, -7.7 ps, is
the 50 ps hold of the queue's register file on a write address, which waits
for the clock tree like the other hold misses. Legalisation moved cells by
2,067 um in total and at most 17.5 um.

Results
-------

========================  ==========  ==========  ==========  ============
top at SS, ideal clocks   placed      rows        bands       stage now
                          (run 28)                            (repair)
========================  ==========  ==========  ==========  ============
WNS (ps)                  -0.8        -115.3      -23.5       -3.4
TNS (ps)                  -1.0        -4,158.9    -1,249.9    -25.8
hold at FF (ps)           -13.0       -8.6        -7.7        -7.7
cells, taps left out      44,848      45,490      45,397      45,399
cell area (um2)           5,908.1     6,641.7     6,627.7     6,628.0
core chain wire           n/a         100 mm      23 mm       23 mm
========================  ==========  ==========  ==========  ============

Scan adds 12.2% of cell area, most of it in the wider flops, and 551 cells:
528 scan enable buffers (512 over groups of about 18 SE pins and 16 above
them), three scan input buffers, 21 from ``repair_design`` and three from
setup repair, less one removed buffer and the three ties of the scan outputs.

Shift check
-----------

``make hsr_top-scan-shift`` first checks the scanned netlist against the chain
report. It walks each chain from its scan input to its scan output, traces
every chain flop's clock to the chain's clock port, checks that the flops off
the chains are exactly the synchronisers' and that no chain ends on a first
stage, and that every clock gate has ``scan_en`` on its SE pin. For each tile
it checks that ``scan_in[2t+j]`` reaches the tile's ``scan_in[j]`` through
buffers alone, and that the tile's ``scan_out[j]`` drives ``scan_out[2t+j]``::

    synchronisers: 7, their 14 flops off the chains
    chains: as listed from scan_in to scan_out, one clock each, none ending on a synchroniser
    clock gates: 31, every SE pin on scan_en through buffers
    tiles: 8, each scan_in[j] and scan_out[j] on the top's bit 2t + j through buffers

The tiles' chains therefore connect at the top. Each scan input reaches its
tile pin through its port buffer, and each tile's scan output drives its port
directly.

It then shifts pseudo-random patterns through all 19 scan bits under
Verilator, with both clocks at the shift clock. The tiles are simulated as a
model with one scan flop a chain, so bits 15 to 0 check the links between the
top's pins and the tiles and leave the tiles' own chains to the tile's check::

    chain 16: 4409 flops, 4429 bits checked, 0 wrong
    chain 17: 4408 flops, 4428 bits checked, 0 wrong
    chain 18: 147 flops, 167 bits checked, 0 wrong
    SCAN SHIFT PASS
    PASS scan_shift: chains 16 (4409 flops), 17 (4408 flops), 18 (147 flops) and 16 tile links shift 9360 bits through

``make hsr_top-scan-shift-selftest`` runs the same check on two copies of the
netlist, one with the SI pin of chain 16's middle flop tied low and one with
the buffer from ``scan_in[5]`` to tile 2 cut. Both parts of the check must
fail on each::

    structure: caught, chain 16 in the netlist leaves the chain report at flop 2204: 2204 flops walked from scan_in[16], 4409 listed
    chain 16: 4409 flops, 4429 bits checked, 2244 wrong
    simulation: caught, a chain did not shift the pattern through
    structure: caught, u_tile2 scan_in[1] is fed from None, not scan_in[5]
    chain 5: 1 flops, 21 bits checked, 9 wrong
    simulation: caught, a chain did not shift the pattern through
    PASS scan_shift self-test: 2 mutants, each failing the structural check and the simulation

The first self-test caught a fault in the testbench as it was first
generalised to several chains. Verilator 5.046 left its array of dynamic
arrays empty, so every pattern was all zeros, and a chain stuck at one value
passed. The patterns are now fixed-size arrays, and the testbench fails a
pattern that holds a single value. The tile's check, which shares the
testbench, passes again on the tile, under Verilator in under a minute and
under Icarus with the kit's own models in 12 minutes.

Not checked
-----------

The stage was run with the recipe's command on run 28's database rather than
through make, because the views script changed after run 28 and make would
first have rebuilt the tile's views and the top's floorplan and placement. Its
products carry no stamp.

The specification planned about 4,600 flops in the core domain, 2,300 a
chain, and a load of about 23 us. The core domain has 8,817, so a chain holds
4,409 and one load takes 44 us at the 10 ns shift clock. The interface names
only the reset synchronisers as off the chains, while the specification keeps
all synchronisers off, and the stage follows the specification.

Hold on the chains is judged with ideal clocks only. Shift mode is not timed
by the stage, and capture through the scan flops is left to sign-off's
equivalence check. The top's shift check was run under Verilator only.
