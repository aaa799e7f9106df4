Tile routing: third pass
========================

This pass rebuilt the tile from synthesis through make in build folders of
their own, with the netlist whose flops carry their registers' names (run 43's,
bit for bit: the new synthesis compared equal to it). It tried three physical
answers to run 43's congestion, changed the clock tree's clustering, and moved
timing repair on the global routes out of the incremental global route.

What run 43 left
----------------

Run 43's router left 1,768 markers, 1,576 of them between x = 40 and 60 um in
the register file's strip, where the read and evict multiplexers gather. A
count of signal pins by 20 x 10 um bin over its global placement (a script
run in a scratch session, not committed) reads 18 to 20 pins per um² in that
window at 41 to 46% cell area, against 12 to 16 pins per um² at 55 to 60% over
the lanes. The window is below the placement density, so the placer had no
reason to spread it.

Padding and region size
-----------------------

The register file's logic cells (13,021 of them; flops and clock gates
excluded) were given placement padding, and the region's height was computed
from the padded area:

===  =========  ======================  ===========  ===========================
run  padding    region                  placement    outcome
===  =========  ======================  ===========  ===========================
44   1 site     38.34 um, 36% of core   -2.1 ps      clock stage stopped, DPL-0036
45   2 sites    45.36 um, 43% of core   -15.8 ps     clock stage stopped, DPL-0036
46   1 site     32.40 um, 31% of core   +7.9 ps      routed (below)
47   1 site     32.40 um, blockage      -32.0 ps     legalisation stopped, DPL-0033
===  =========  ======================  ===========  ===========================

After scan, run 43's region was 53.8% full and the rest of the core 58.1%;
run 44's 43.6% and 62.5%; run 45's 37.0% and 69.6%. In runs 44 and 45 the
clock stage's legaliser found no room for hold buffers (hold3800, and
hold3533 with others) outside the region, with or without the padding in
that legalisation. Run 45's placer also raised its density from 0.62 to 0.69
(GPL-0302) to hold the padded cells. The flow now sizes the region so that
its padded cells stand at the placement density, or the unpadded ones at the
core's, whichever is taller (run 46: 32.40 um), and pads in the placement
stage only.

The padding did not lower the pin density: run 44's hottest bin read 19.9
pins per um², run 45's 20.7 and run 46's 19.8, against run 43's 20.0. What it
gives is room between neighbouring cells in a row. Run 47 added a partial
placement blockage (35%) over the middle third of the strip: global placement
emptied that window (7 to 8 pins per um²) and packed both sides of it instead
(up to 19.3 pins per um² at 62 to 64% area), and the legaliser then left 2,253
cells outside rows (DPL-0004, DPL-0033). It is not in the flow.

Clock tree
----------

The tree builder takes the clock gates' copies for macros and clusters them
four to a leaf by default: run 43's 407 copies got 102 leaves and four buffer
levels, and the tree read 214.3 ps from the port's loads at SS on placement
estimates. Six trials on run 43's scan database (tree and legalisation only,
no repair; a scratch script) gave:

===================================  ==================  ============
gate-copy clusters                   insertion (ps)      spread (ps)
===================================  ==================  ============
4, 50 um (the builder's default)     214.3               45.4
16, 50 um                            197.5               31.8
32, 80 um                            211.8               42.9
16, 50 um, register clusters of 40   197.5               31.8
8, 40 um, register clusters of 40    199.9               57.5
12, 30 um                            192.5               49.3
16, 30 um                            193.2               71.9
===================================  ==================  ============

The flow takes 16 within 50 um (three buffer levels). On run 46's placement
the tree read 200.5 ps at the tree and 198.6 ps after the clock stage's
repair, with 57 to 59 ps of spread: the padded register file stands wider.

Global routing
--------------

Run 46's repair in the incremental global route stopped at its first step
with GRT-0229 (a vertical edge usage of 65,535 against 2,600), as the top's
had with GRT-0228 on run 42. The flow now repairs on the first global routes
and then routes again from the start (mode 2 in each block's route.tcl). A
trial of that order on run 43's clock-stage database took setup from -403.1
to -80.6 ps. On run 46: -231.3 ps and hold -75.9 ps before repair, -79.5 ps
(TNS -4,152 ps) and hold -33.3 ps after, with no overflow and no antenna
violation.

Detailed routing
----------------

The router's own lines, on four threads (rounds 0 to 4)::

    [INFO DRT-0199]   Number of violations = 26966.
    [INFO DRT-0267] cpu time = 01:20:41, elapsed time = 00:20:43, memory = 13661.64 (MB), peak = 14313.89 (MB)
    [INFO DRT-0199]   Number of violations = 9604.
    [INFO DRT-0267] cpu time = 01:24:46, elapsed time = 00:21:45, memory = 14044.91 (MB), peak = 15685.68 (MB)
    [INFO DRT-0199]   Number of violations = 9877.
    [INFO DRT-0267] cpu time = 01:11:41, elapsed time = 00:18:26, memory = 13868.15 (MB), peak = 15685.68 (MB)
    [INFO DRT-0199]   Number of violations = 2099.
    [INFO DRT-0267] cpu time = 00:51:55, elapsed time = 00:13:27, memory = 13798.80 (MB), peak = 15685.68 (MB)
    [INFO DRT-0199]   Number of violations = 1012.
    [INFO DRT-0267] cpu time = 00:20:34, elapsed time = 00:05:27, memory = 13681.02 (MB), peak = 15685.68 (MB)
    detailed route: 1012 DRC markers, 0 signal nets without wires

Run 43 had ended at 1,768 after the same five rounds (28,548 after round 0).
The 1,012 markers are M2 end-of-line keep-out (477), shorts (255), end-of-line
spacing (118), metal spacing (92) and cut spacing (45) and a few more, and
they lie where run 43's did. By 20 um bins (x across, y up from the bottom)::

        0     0     0     0     0     0
        1     0     0     0     0     0
        0     0     0     1     0     0
        0     0     0     0     0     0
        0     1   465    30     0     0
        0     0   387   127     0     0

With padding, region, clock tree and global routing all changed from run 43,
the run ended with 43% fewer markers, none of them out of the hot window. The register file's logic has about 44 signal pins per um² of its own
area, and the placer treats the region as a fence for other cells, so its pin
density cannot fall below what the strip's area allows.

Final stage
-----------

The routed repair stage is off for this pass (flow/hsr_tile/repair.tcl), so
the final stage started from the routed database. On extracted parasitics
(the final stage's report)::

    clock core_clk at SS: insertion 258.3 ps from the port loads (port 56.8 ps), spread 115.9 ps over 6600 sinks
    clock insertion delay 258.3 ps is over the 200.0 ps limit
    summary stage 6_final wns_ps -108.7 tns_ps -9097.4 setup_slack_ps -108.7 hold_slack_ps -28.7 cells 49655 cell_area_um2 6572.9 core_area_um2 11054.0

The tile's Liberty at SS, written from this database, gives a clock insertion
of 123.6 to 241.8 ps. The latest registers are the register file's (149 of
the latest 300 clock pins, then the setup unit's): on the latest, a leaf
buffer drove 16 gate copies over 44.6 fF in 80.3 ps, and the copy drove its
16 registers over 28.3 fF with an 82 ps slew. At the clock stage the same tree
read 198.6 ps; the routed wires of the padded register file added the rest.
A shorter cluster diameter for the gate copies and fewer registers for each
copy in the register file are the next pass's changes.

The GDS streamed with 211,165 instances.

Sign-off
--------

``signoff run signoff/hsr_tile.toml -j 4 --record`` on run 46's final
database and GDS (about 17 minutes); its verdicts, in the tool's words::

    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 43 s
    PASS  crossings    2 of 2 items passed, 74 s
    PASS  grid         7 of 7 items passed, 167 s
    PASS  equiv        5 of 5 items passed, 168 s
    OPEN  lvs          6 of 7 items passed, 184 s
    PASS  parasitics   3 of 3 items passed, 300 s
    OPEN  electrical   7 of 13 items passed, 300 s
    OPEN  slack        22 of 30 items passed, 300 s
    PASS  corners      11 of 11 items passed, 300 s
    PASS  bench        9 of 9 items passed, 323 s
    PASS  coverage     3 of 3 items passed, 331 s
    FAIL  rtl          6 of 7 items passed, 567 s
            fail pending/*: nothing fails under the pending row hsr_tile:rtl: remove the row
    PASS  exceptions   3 of 3 items passed, 713 s
    OPEN  clocks       8 of 10 items passed, 713 s
    PASS  constrained  19 of 19 items passed, 713 s
    PASS  sdc          20 of 20 items passed, 714 s
    OPEN  routing      4 of 22 items passed, 717 s
    PASS  gatesim      12 of 12 items passed, 753 s
    PASS  power        3 of 3 items passed, 766 s
    PASS  ir           2 of 2 items passed, 883 s
    OPEN  drc          3 of 7 items passed, 974 s
    PASS  mutants      2 of 2 items passed, 1017 s
    SIGNOFF FAIL hsr_tile (not signed off): 19 passed; failed: rtl; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The rtl check, which had failed on run 40's generated flop names, now proves
all 280 outputs and 6,924 of 6,944 registers' next states equal to the RTL
(64 random runs of 20,000 cycles found no difference), and its pending row is
gone. The open checks' worst items:

- slack: setup at SS -108.7 ps (``u_ctrl/beat[0]`` into
  ``u_ctrl/evict_data[227]``, 375 of 13,579 endpoints), setup at TT -48.7 ps
  and at FF -27.8 ps on the fill_data inputs, hold at FF -19.0 ps (343
  endpoints)
- electrical: 910 pins over the 320 ps slew limit at SS, worst 0.828 ns in
  the register file
- clocks: clock-pin slew at TT up to 69.5 ps on 65 of 6,600 pins (60 ps
  allowed); port skew passes
- routing: 998 rule markers and 243 shorts; lvs: 60 shorts, one of them
  joining VDD and VSS through signal wires; drc: 16 markers in four rules,
  all in the register file's strip
- IR drop 0.53% on VDD and 0.52% on VSS (1% allowed), power 9.84 mW at TT

The own checks on the same database: layout targets pass (utilisation
51.7%, region 31% of the core, SLVT 5.9%, pin sides), the scan shift passes
through both chains of 3,300 flops, and the clock targets fail on the
insertion (253.9 ps from the port against 200 ps).

Ten router rounds (run 52)
--------------------------

Run 46's global routes went through the routing stage again with the
router's last round set to 9, in a scratch checkout of commit 46eb2f6 (whose
stage inputs equal this flow's but for that setting); commit 942bc9a then
made ten rounds the flow's, and the stage's stamps in the build folder were
renamed to that commit's keys (the global routing stage does not read the
last round). The first five rounds repeated run 46's counts exactly, and the
report of round 1 was byte for byte the same. The router's own lines for the
rounds after them::

    [INFO DRT-0199]   Number of violations = 627.
    [INFO DRT-0267] cpu time = 00:11:11, elapsed time = 00:03:20, memory = 12467.75 (MB), peak = 15792.02 (MB)
    [INFO DRT-0199]   Number of violations = 429.
    [INFO DRT-0267] cpu time = 00:11:22, elapsed time = 00:03:31, memory = 12467.75 (MB), peak = 15792.02 (MB)
    [INFO DRT-0199]   Number of violations = 259.
    [INFO DRT-0267] cpu time = 00:06:50, elapsed time = 00:02:27, memory = 12467.75 (MB), peak = 15792.02 (MB)
    [INFO DRT-0199]   Number of violations = 203.
    [INFO DRT-0267] cpu time = 00:06:17, elapsed time = 00:02:43, memory = 12467.75 (MB), peak = 15792.02 (MB)
    [INFO DRT-0199]   Number of violations = 124.
    [INFO DRT-0267] cpu time = 00:05:42, elapsed time = 00:03:06, memory = 12418.96 (MB), peak = 15792.02 (MB)
    [INFO DRT-0267] cpu time = 06:07:50, elapsed time = 01:39:57, memory = 12418.96 (MB), peak = 15792.02 (MB)
    detailed route: 124 DRC markers, 0 signal nets without wires

The 124 are M2 end-of-line keep-out (51), shorts (42), metal spacing (14),
end-of-line spacing (10) and cut spacing and cut shorts (7); 90 of them lie in the one
20 x 20 um bin at x 40 to 60 um, y 20 to 40 um, and all but one (a short to
VDD on M3 at 71.7, 79.7 um) in the register file's strip.

The final stage and a whole sign-off run followed through make. The final
stage read setup -111.1 ps (TNS -9,120 ps) and hold -28.7 ps on extracted
parasitics, and a clock insertion of 258.2 ps from the port's loads; the
tile's Liberty gives 123.6 to 241.7 ps at SS, and the own clock check 253.8
ps from the port. Sign-off, in the tool's words::

    OPEN  lvs          6 of 7 items passed, 203 s
    OPEN  electrical   7 of 13 items passed, 654 s
    OPEN  slack        22 of 30 items passed, 655 s
    OPEN  clocks       8 of 10 items passed, 952 s
    OPEN  routing      4 of 22 items passed, 1020 s
    PASS  rtl          6 of 6 items passed, 1043 s
    PASS  ir           2 of 2 items passed, 1059 s
    PASS  gatesim      12 of 12 items passed, 1069 s
    OPEN  drc          3 of 6 items passed, 1224 s
    PASS  mutants      2 of 2 items passed, 1272 s
    SIGNOFF OPEN hsr_tile (not signed off): 20 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

(the other 14 checks passed as on run 46). The open items: routing 124 rule
markers and 39 shorts; lvs 22 shorts in the GDS, 21 of them in the register
file's strip and one between VDD and a lane net; drc 6 markers in three rules
(M4.S.1, M5.S.2, V4.S.1-2-3); setup at SS -111.1 ps (381 endpoints) and hold
at FF -19.0 ps (343); 904 slew misses at SS; clock-pin slew at TT up to 69.6
ps on 67 pins. IR drop stays at 0.53% and power at 9.84 mW. The record
figures in runs/signoff.csv are this run's (``--record``).
