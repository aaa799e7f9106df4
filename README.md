# Brickyard-HSR

Brickyard-HSR is the hidden-surface-removal macro of a tile-based mobile GPU. It
takes a 32x32-pixel screen tile's primitives as 256-bit records (three edge
functions and a depth plane), resolves 2x multisampled D24 depth, and sends the
pixel dispatcher the tag of the visible primitive for every sample. The macro,
`hsr_top`, holds eight copies of one hardened depth-test tile, `hsr_tile`, and
nine SRAMs, on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C).

<img src="runs/hsr_top_final.png" width="320" alt="hsr_top of run 84 after routing: the L-shaped die with the notch at the top right, tiles 0 to 3 in the upper arm and 4 to 7 in the right arm, the spines between them and the hub at the inner corner">

The design is not signed off. Both levels were built to GDS by `make signoff`
in run 84 (commit 04d9b4b), and their sign-off ran again on the same databases
in runs 85 and 86 (commits cb64e07 and 626e9bb). Every measured figure in this
README comes from those three runs, which were built on the RTL of commit
9550d82, before the RTL freeze below.

## Targets and measured results

Run numbers refer to the run table (Implementation runs). Where a row names two
runs, the first built the database and the second ran the sign-off on it.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| sustained throughput, all pairs ambiguous | at least 87.5% of peak | 95.3% (top bench, test `workload`) | 85 | cb64e07 |
| split-column workload, a known limit | reported only | 50.0% (test `split`) | 85 | cb64e07 |
| tile setup at SS, 5% OCV, 27 ps uncertainty | met at 888.8 ps | -208.4 ps routed and extracted on 436 endpoints (the control block's evict data), outputs -23.9 ps (50 of 280), no routed repair | 84 | 04d9b4b |
| tile hold at FF | met | -17.3 ps on 201 endpoints (the fill data inputs), -11.8 ps at TT, -7.6 ps at SS | 84 | 04d9b4b |
| top setup at SS, same conditions | met at 888.8 ps | -25.3 ps on 22 endpoints (`depth_ld_data[74]` into `u_store/port_depths[58]`) after the routed repair, against the tile's Liberty. Flat timing -201.7 ps inside the tiles, and -60.3 ps on the core reset into tiles 4 to 7 | 84, 85 | 04d9b4b, cb64e07 |
| top hold | met | met at every corner in both modes. Flat timing -2.2 ps at FF on 8 endpoints inside the tiles, every tile boundary met by at least 19.6 ps | 84, 85 | 04d9b4b, cb64e07 |
| tile clock insertion at SS | at most 200 ps | 190.6 ps from the port (clock targets check), 181.5 to 187.3 ps in the tile's Liberty, 174.3 ps at the clock stage | 84 | 04d9b4b |
| tile cells | about 26,000 at first estimate, 78,000 allowed | 42,572 with buffers and ties aside, 48,220 in all | 84 | 04d9b4b |
| top cells, tiles and SRAMs aside | about 16,000 planned, 48,000 allowed | 37,351 with buffers and ties aside | 84, 85 | 04d9b4b, cb64e07 |
| SLVT share | at most 35% at each level | tile 5.5%, top 5.6%, both routed | 84 | 04d9b4b |
| tile utilisation | 52% | 51.7% (core 104.976 x 105.300 um, die 11,512.8 um²) | 84 | 04d9b4b |
| top utilisation | 54% over the L | 53.6% routed (L die 201,553.9 um² in a 518.40 um box) | 84 | 04d9b4b |
| plain channels between tiles | at most 12 um | 0.012 um | 84 | 04d9b4b |
| register-file region | within half the tile core | 31% of the core | 84 | 04d9b4b |
| scan | full scan, chains per domain | tile two chains of 3,300. Top 4,409 and 4,408 (core) and 147 (APB) with 16 tile links, synchronisers off the chains. All shift clean | 84 | 04d9b4b |
| mutants caught | 26 of 30 overall, 14 of 20 control | tile 30 and 19, top 29 and 18 | 85 | cb64e07 |
| coverage | 90% of lines and branches | tile 100% and 100%, top 99.8% and 99.6% | 85 | cb64e07 |
| static IR drop | 1% tile, 2% top (3% in all) | tile 0.34% on VDD and 0.27% on VSS (run 84). Top 1.39% on VDD and 1.04% on VSS (run 85) | 84, 85 | 04d9b4b, cb64e07 |
| DRC, LVS and routing | clean | tile 159 router markers and 47 shorts, no DRC marker in 36 of 121 windows, 23 shorts in the GDS. Top 54 router markers and 10 shorts, 4 DRC markers on M4 in 541 of 2,704 windows, 5 shorts in the GDS | 84, 85 | 04d9b4b, cb64e07 |
| antennas | clean | not checked, because the kit has no antenna rules | none | none |

## Closed and open

On run 84's databases, the sign-off of run 86 ends SIGNOFF OPEN at both
levels. The tile passes 21 checks and the top 22, and every failing item falls
under a row of signoff/pending, which holds the full figures. The project's own
checks pass at both levels (four-state reset, layout and clock targets, scan
shift, the mutant proofs and the checks' self-test), and flat timing misses.
Placement and scan of both levels are complete on run 84.

Closed are the specification, the interfaces, the design review table, the
reference model and its generated cases, the RTL of both levels, both
testbenches, the constraints of both levels in both modes, and the project's
own checks, each with a self-test that fails on a bad input. Mutants and
coverage are above their bars in run 85. Four mutants survive the mutation
checks, which pass with them: 101 in the tile (the pair gate's enable), and 28,
90 and 105 at the top (the hub's start, the accept mask and one fill write).
The checks' own proofs of them give up within their time limit, so
`make mutant-proof` proves by k-induction that none of them changes an output
in function mode (Testbenches, "Changes no bench can see").

Open on run 84, one line for each row of signoff/pending:

| pending row | figure |
|---|---|
| `hsr_tile:routing` | 159 router markers and 47 shorts after ten rounds, all in the register file's strip |
| `hsr_tile:lvs` | 23 shorts in the GDS, left by the router in the strip |
| `hsr_tile:slack` | setup -208.4 ps at SS and hold -17.3 ps at FF, with no routed repair |
| `hsr_tile:clocks` | clock-pin slew at TT up to 73.6 ps against 60 ps on 20 pins |
| `hsr_tile:electrical` | 823 pins over the 320 ps slew limit at SS |
| `hsr_top:routing` | 54 router markers and 10 shorts after the routed repair |
| `hsr_top:drc` | 4 router markers on M4 in 541 of 2,704 windows |
| `hsr_top:lvs` | 5 shorts in the GDS, none into a tile |
| `hsr_top:slack` | setup -25.3 ps at SS in function mode on 22 endpoints |
| `hsr_top:clocks` | clock-pin slew at TT up to 123.8 ps against 60 ps on 22 pins |
| `hsr_top:electrical` | 17 pins over the slew limit at SS, the worst at 530 ps |
| `hsr_top:levels` | open for as long as the tile's sign-off is open |
| `flat_timing` | core reset into tiles 4 to 7 short by up to 60.3 ps (the top's sign-off reads +44.7 ps), setup -201.7 ps and hold -2.2 ps inside the tiles |

Two more items are open but fail no check. Cell counts are above the plan at
both levels, within the allowed size. `make signoff` from an empty build folder
takes about 7 hours, so it has run to the end only across two starts in one
build folder (runs 84 and 85), and the CI floorplan check holds the placed tile
only. The history of each open item is kept with the run table.

## RTL freeze

The RTL is frozen at commit 4546b43, which fixed the tile's lanes and register
file to the sample-to-lane mapping at LANES = 4. Lane l only ever takes samples
4w + l, so each lane's selects and forward, and the register file's write
select and read ports, need only that lane's eight entries. Written for any
lane count, those units held logic that could never switch. Nothing in rtl/ has
changed since, and no run in the run table has been built on the frozen RTL
yet.

## Building

The build needs `signoff`, the project's sign-off tool, which `make check` and
every sign-off step call. It also needs Yosys, OpenROAD, Verilator, Icarus
Verilog, SymbiYosys with Yices, Python 3, KLayout's Python module in
`$PYTHON_EXE` (the GDS stream), and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`. Every product goes to `build/`.

| command | what it does |
|---|---|
| `make check` | the test command: lock, design, benches, mutants and coverage of both levels under `signoff`, the reference model's self-test and case check, the mutant proofs and their self-test, the tile through global placement, the floorplan check, and `signoff run --early` at both levels |
| `make place BLOCK=hsr_tile` | the tile through synthesis, floorplan, power grid and placement |
| `make hsr_top-place` | the same for the top, on the tile's views of `TILE_VIEW_STAGE` (build/hsr_tile/views_frame) |
| `make scan scan-shift` | the tile's scan chains and the shift simulation through them |
| `make hsr_top-scan hsr_top-scan-shift` | the top's scan chains and the shift simulation through them |
| `tb/run_bench.sh top all` | the top bench under Verilator, outside `signoff` |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |
| `make final BLOCK=hsr_tile` | the tile through scan, clock tree, global and detailed routing, the routed repair (`make eco`, where the block's repair.tcl turns it on; off for the tile now) and the final stage to GDS |
| `make hsr_tile-views` | the routed tile's LEF and Liberty at SS, TT and FF, each corner in its own OpenROAD process, in build/hsr_tile/views |
| `make hsr_top-final` | the top through scan, clock trees, global and detailed routing, the routed repair (`flow/hsr_top/repair.tcl`) and the final stage: its floorplan, placement and scan on the tile views of `TILE_VIEW_STAGE` (the routed tile's, 6_final, by default; 3_place serves a trial frame only, since the top keeps the abstract that its floorplan read), its tree and later stages on the routed tile's views |
| `make signoff` | both levels built to GDS, `signoff run` at each level, then the project's own checks (four-state reset, the mutant proofs, layout and clock targets at both levels, scan shift at both levels, flat timing and the checks' self-test), with a summary that exits non-zero on any miss |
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
