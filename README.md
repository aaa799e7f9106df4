# Brickyard-HSR

Brickyard-HSR is the hidden-surface-removal macro of a tile-based mobile GPU. It
takes a 32x32-pixel screen tile's primitives as 256-bit records (three edge
functions and a depth plane), resolves 2x multisampled D24 depth, and sends the
pixel dispatcher the tag of the visible primitive for every sample. The macro,
`hsr_top`, holds eight copies of one hardened depth-test tile, `hsr_tile`, and
nine SRAMs, on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C).

<img src="runs/hsr_top_final.png" width="320" alt="hsr_top of run 109 after routing: the L-shaped die in its 466.56 um box with the notch at the top right, tiles 0 to 3 in the upper arm and 4 to 7 in the right arm, the spines between them and the hub at the inner corner">

The design is not signed off. The tile is: run 108's database (built at
commit d029d63) gives SIGNOFF PASS at commit 350e3a4 too, and the project's
own layout, clock, scan-shift and scan_in checks pass on it. Run 109 built
the top of the current RTL (commit 4cf3348: the core keeps CLEAR through an
APB reset, and the APB answer stays put through a core reset) on that tile
at 350e3a4 and ran the top's sign-off on it: SIGNOFF FAIL. Two of its
failures were pending rows with nothing left under them (clocks and
levels), which are removed here; the sign-off was not run again since. It misses setup by
71.5 ps on 57 endpoints (a tile's `evict_valid` into the right spine's
merged evict data) and hold by 4.6 ps on one, with 117 rule markers and
9 routing shorts; the kit's dont-use list leaves no cell in it, where run 84's top
had 4,133. The top figures in the table are run 109's. A build of the tile
from its floorplan at 350e3a4 (run 110) does not give run 108's database:
it passes every check but the record of run 108's figures.

## Targets and measured results

Run numbers refer to the run table (Implementation runs). Where a row names two
runs, the first built the database and the second ran the sign-off on it.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| sustained throughput, all pairs ambiguous | at least 87.5% of peak | 95.3% (top bench, test `workload`) | 109 | 350e3a4 |
| split-column workload, a known limit | reported only | 50.0% (test `split`) | 109 | 350e3a4 |
| tile setup at SS, 5% OCV, 27 ps uncertainty | met at 888.8 ps | +9.1 ps routed, repaired and extracted; every input and output meets | 108 | d029d63 |
| tile hold at FF | met | +3.2 ps; met at every corner in both modes | 108 | d029d63 |
| top setup at SS, same conditions | met at 888.8 ps | -71.5 ps on 57 endpoints (`u_tile4/evict_valid` into `u_spine_right/evict_data_out[53]`) after the routed repair, against the tile's Liberty. Flat timing was not run on this top (on run 84 it found -201.7 ps inside the tiles of the earlier RTL and -60.3 ps on the core reset into tiles 4 to 7) | 109 | 350e3a4 |
| top hold | met | -4.6 ps at FF on one endpoint (`u_hub/u_classify_seq.phase[0]` into `row[0]`) in both modes; met at SS and TT | 109 | 350e3a4 |
| tile clock insertion at SS | at most 200 ps | 157.3 ps from the port (clock targets check) | 108 | d029d63 |
| tile cells | 34,305 planned (the specification's Sizes), 78,000 allowed | 31,854 with buffers and ties aside, 36,059 placed | 108 | d029d63 |
| top cells, tiles and SRAMs aside | 39,692 planned (the specification's Sizes), 48,000 allowed | 37,331 with buffers and ties aside (39,670 synthesised) | 109 | 350e3a4 |
| SLVT share | at most 35% at each level | tile 3.9% (run 108), top 6.4% of 60,609 cells (run 109), both routed | 108, 109 | d029d63, 350e3a4 |
| tile utilisation | 52% | 51.7% (core 92.448 x 92.880 um, die 94.608 x 95.040 um, 8,991.5 um²) | 108 | d029d63 |
| top utilisation | 54% over the L | 53.7% routed (layout check: L die of 163,258.7 um² in a 466.56 um box with a 233.28 um notch) | 109 | 350e3a4 |
| plain channels between tiles | at most 12 um | 0 um, the four spines 41.904 um each | 109 | 350e3a4 |
| register-file region | within half the tile core | 16% of the core, a column against the pin edge | 108 | d029d63 |
| scan | full scan, chains per domain | tile two chains of 3,298 and 3,299, shift clean (run 108). Top 4,409 and 4,408 (core) and 147 (APB) with 16 tile links, synchronisers off the chains, shift clean (run 109) | 108, 109 | d029d63, 350e3a4 |
| mutants caught | 26 of 30 overall, 14 of 20 control | tile 30 and 19 (run 108), top 29 and 18 (run 109) | 108, 109 | d029d63, 350e3a4 |
| coverage | 90% of lines and branches | tile 100% and 100% (run 108), top 99.8% and 99.6% (run 109) | 108, 109 | d029d63, 350e3a4 |
| static IR drop | 1% tile, 2% top (3% in all) | tile 0.21% on VDD and 0.27% on VSS (run 108). Top 1.17% on VDD and 1.46% on VSS (run 109) | 108, 109 | d029d63, 350e3a4 |
| DRC, LVS and routing | clean | tile no router marker and no short, no DRC marker in 36 of 100 windows, lvs clean (run 108). Top 117 rule markers and 9 shorts, 2 DRC markers (M4.S.2 at 331.15, 111.71 um) in 442 of 2,209 windows, 7 shorts in the GDS (run 109). Metal-gap check (gaps under 18 nm on M1 to M3 at any edge, which the drc deck does not count): tile no marker (run 111), top no marker either, and no router marker (run 112, before sign-off) | 108, 109, 111, 112 | d029d63, 350e3a4, 8d0a8a0, 9f40f18 |
| antennas | clean | not checked, because the kit has no antenna rules | none | none |

## Closed and open

Run 108's tile passes its sign-off (SIGNOFF PASS, 26 checks): routing, drc,
lvs, clock-pin slew, setup, hold and every electrical item are clean, and the
port budgets are derived per group of ports from the top's measured paths
(specification, Tile port budgets). The project's own layout, clock,
scan-shift and scan_in checks pass on it. On run 109's top the sign-off
ends SIGNOFF FAIL on two pending rows with nothing left under them (clocks and levels), now removed; routing, drc, lvs, slack and electrical fail under their rows, and the other 21 checks pass, every failing item under a row of signoff/pending,
which holds the full figures. The project's layout (all five targets, no
cell of the dont-use list), clock and scan-shift checks pass on run 109's
top; flat timing was not run on it.

Closed are the specification, the interfaces, the design review table, the
reference model and its generated cases, the RTL of both levels, both
testbenches, the constraints of both levels in both modes, and the project's
own checks, each with a self-test that fails on a bad input. The CI
floorplan check holds both levels to their floorplan and scan targets.
Mutants and coverage are above their bars. Four mutants survive the
mutation checks, which pass with them: 101 in the tile (the pair gate's
enable), and 28, 90 and 105 at the top (the hub's start, the accept mask and
one fill write). The checks' own proofs of them give up within their time
limit, so `make mutant-proof` proves by k-induction that none of them changes
an output in function mode (Testbenches, "Changes no bench can see").

The drc deck that sign-off runs does not count gaps under 18 nm at line ends
and landing pads on M1 to M3, so the project's metal-gap check
(`flow/checks/metal_gaps.py`) measures them over the whole die in `make
signoff`: run 111's tile has none. The top's routed repair now lets its
router run to round 19 (it stopped after round 3), since the top's
remaining router markers included such gaps. Run 112, the top built so at
9f40f18 on run 111's tile, ended its routing with no router marker in round 6,
and the check finds no gap in its GDS; its timing at the flow's estimate
(setup -100.8 ps, hold -15.0 ps) is worse than run 109's, and sign-off was
not run on it (run record Top: metal gaps at short edges).

Open, one line for each row of signoff/pending:

| pending row | figure |
|---|---|
| `hsr_top:routing` | 117 rule markers and 9 shorts after the routed repair (run 109) |
| `hsr_top:drc` | 2 markers of M4.S.2 in 442 of 2,209 windows (run 109) |
| `hsr_top:lvs` | 7 shorts in the GDS, left by the router (run 109) |
| `hsr_top:slack` | setup -71.5 ps at SS in function mode on 57 endpoints, hold -4.6 ps at FF on one (run 109) |
| `hsr_top:electrical` | 95 pins over the slew limit at SS, the worst at 525.4 ps (run 109) |
| `metal_gaps` | tool: the drc deck does not count gaps under 18 nm at line ends and landing pads on M1 to M3; the own metal-gap check stands in over the whole die: tile no marker (run 111), top no marker either, and no router marker (run 112, before sign-off) |
| `flat_timing` | core reset into tiles 4 to 7 short by up to 60.3 ps, setup -201.7 ps and hold -2.2 ps inside the tiles (run 84, on the earlier tile) |

The top's rows describe run 109, on run 108's tile. Its setup miss is the
right spine's merge of its tiles' evict data, where each tile's
`evict_valid` selects 256 bits, and the primitive intake's memory read
registers into the classifier, where the routed repair's hold buffers for
the paths into the dispatcher took setup room (run record Top:
the current RTL on run 108's tile); neither was changed in that run.
One more item fails no check: `make
signoff` from an empty build folder has run to the end only across two starts
in one build folder (runs 84 and 85). Run 109's top took 3 h 50 min from the
tile's views to its GDS and 1 h 40 min (its routing check the last) for its sign-off, and a
build of the tile from its floorplan at commit 350e3a4 (run 110) gives a
tile other than run 108's, whose record check fails against run 108's
figures. The tile's lanes and register file keep
a general form for LANES = 3 and 5 that no bench or check runs (design review,
row T2). The history of each open item is kept with the run table.

## RTL freeze

The tile's RTL is frozen at commit 4546b43, which fixed its lanes and register
file to the sample-to-lane mapping at LANES = 4. Lane l only ever takes samples
4w + l, so each lane's selects and forward, and the register file's write
select and read ports, need only that lane's eight entries. Written for any
lane count, those units held logic that could never switch. The tile's files in
rtl/ have not changed since. The top's `hsr_apb_core.v` changed at commit
4cf3348: the core clears its copy of CLEAR on its own reset only, so screen
tiles keep starting while `apb_rst_n` is held, and its answer registers load
only for an open request, so a core reset cannot change an answer that the
APB side is capturing. The tile's netlist keeps one `lane_select` register per
lane from commit 7cc8d4f on, a synthesis setting.

## Building

The build needs `signoff`, the project's sign-off tool, which `make check` and
every sign-off step call. It also needs Yosys, OpenROAD, Verilator, Icarus
Verilog, SymbiYosys with Yices, Python 3, KLayout's Python module in
`$PYTHON_EXE` (the GDS stream), and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`. Every product goes to `build/`.

| command | what it does |
|---|---|
| `make check` | the test command: lock, design, benches, mutants and coverage of both levels under `signoff`, the top bench in full under Verilator (`tb/run_bench.sh top all`, with the runs that sign-off does not hold), the reference model's self-test and case check, the metal-gap check's self-test, the mutant proofs and their self-test, the tile through global placement, the floorplan check and the tile's scan_in paths, and `signoff run --early` at both levels |
| `make place BLOCK=hsr_tile` | the tile through synthesis, floorplan, power grid and placement |
| `make hsr_top-place` | the same for the top, on the tile's views of `TILE_VIEW_STAGE` (build/hsr_tile/views_frame) |
| `make scan scan-shift` | the tile's scan chains and the shift simulation through them |
| `make hsr_top-scan hsr_top-scan-shift` | the top's scan chains and the shift simulation through them |
| `tb/run_bench.sh top all` | the top bench under Verilator, outside `signoff` |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |
| `make final BLOCK=hsr_tile` | the tile through scan, clock tree, global and detailed routing, the routed repair (`make eco`, where the block's repair.tcl turns it on, as both levels' do) and the final stage to GDS |
| `make hsr_tile-views` | the routed tile's LEF and Liberty at SS, TT and FF, each corner in its own OpenROAD process, in build/hsr_tile/views |
| `make hsr_top-final` | the top through scan, clock trees, global and detailed routing, the routed repair (`flow/hsr_top/repair.tcl`) and the final stage: its floorplan, placement and scan on the tile views of `TILE_VIEW_STAGE` (the routed tile's, 6_final, by default; 3_place serves a trial frame only, since the top keeps the abstract that its floorplan read), its tree and later stages on the routed tile's views |
| `make signoff` | both levels built to GDS, `signoff run` at each level, then the project's own checks (four-state reset, the mutant proofs, layout and clock targets at both levels, the tile's scan_in paths, scan shift at both levels, metal gaps in both GDS files, flat timing and the checks' self-test), with a summary that exits non-zero on any miss |
| `make mutant-proof` | proves by k-induction that surviving mutants 101 (tile), 28, 90 and 105 (top) change no output in function mode, each with a cover (`make mutant-proof-selftest` runs each proof on one edited RTL line, where it must fail) |
| `make checks-selftest` | each own check on a bad input; passes only if every check fails on it |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels, and the tile's pin order, in build/handoff |

## Repository layout

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | testbenches and macro models |
| `model/` | reference model |
| `tests/cases/` | cases generated from the reference model |
| `constraints/` | SDC by level |
| `flow/` | the Tcl flow library and each block's setup, floorplan, power grid, clock and ECO files |
| `signoff/` | sign-off configurations and the pending list |
| `doc/` | specification, interfaces, design review and integration notes |
| `runs/` | run table, run records and layout pictures |
