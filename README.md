# Brickyard-HSR

Brickyard-HSR is the hidden-surface-removal macro of a tile-based mobile GPU. It
takes a 32x32-pixel screen tile's primitives as 256-bit records (three edge
functions and a depth plane), resolves 2x multisampled D24 depth, and sends the
pixel dispatcher the tag of the visible primitive for every sample. The macro,
`hsr_top`, holds eight copies of one hardened depth-test tile, `hsr_tile`, and
nine SRAMs, on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C).

![hsr_top after placement: the L-shaped core with the notch at the top right, tiles 0-3 in the upper arm and 4-7 in the right arm, sample SRAMs on the left edge and the hub's SRAMs at the inner corner](runs/hsr_top_place.png)

The design is **not signed off**. The tile has been taken through scan, its
clock tree and routing to GDS once, and has had a whole sign-off run. The top
has scan, clock trees and global routing, and its detailed routing has not
finished yet. The pass is dirty: the tile's router was stopped after two rounds
with thousands of violations, and the tile misses setup and its clock
insertion budget (see "Open" below). The RTL is not frozen yet.

## Targets and measured results

Bench, mutant, coverage and early figures come from `make check`; flow and
sign-off figures name their run in runs/README.rst. The flow scripts that made
them are those of commit 2eaa9cf, with the router's rounds capped as the run
records say.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, all pairs ambiguous | at least 87.5% of peak | 95.3% | top bench, run `workload` |
| split-column workload (a known limit) | reported only | 50.0% | top bench, run `split` |
| tile setup at SS, 5% OCV, 27 ps uncertainty | met at 888.8 ps | -316.9 ps, routed and extracted | run 40, runs/tile_signoff.rst |
| tile hold at FF | met | -43.9 ps | run 40 |
| top setup at SS, same conditions | met at 888.8 ps | -344.4 ps after the clock tree, -263.2 ps on global routes | runs 38 and 41 |
| tile clock insertion at SS | at most 200 ps | 239.9 ps (own check), 228.4 ps in the tile's Liberty | run 40 |
| tile cells | about 26,000 planned, 78,000 allowed | 45,607 with units kept (26,404 flat) | doc/spec.rst, Sizes |
| top cells, tiles and SRAMs aside | about 16,000 planned, 48,000 allowed | 39,348 | sign-off's size check |
| SLVT share | at most 35% at each level | tile 5.1% routed, top 5.4% after the clock tree | flow/checks/layout_targets.tcl |
| tile utilisation | 52% | 51.9%, core 103.7 x 104.2 um | run 12, layout targets |
| top utilisation | 54% over the L | 53.4% | layout targets on run 28 |
| plain channels between tiles | at most 12 um | 0.036 um | layout targets on run 28 |
| register-file region | within half the tile core | 31% of the core | layout targets on run 40 |
| scan | full scan, chains per domain | tile: two chains of 3,300; top: 4,409 + 4,408 (core) and 147 (APB), synchronisers off the chains; all shift clean | `make scan-shift`, `make hsr_top-scan-shift` |
| mutants caught | 26 of 30 overall, 14 of 20 control | tile 30 and 19, top 29 and 18 | `signoff run --only mutants` |
| coverage | 90% of lines and branches | tile 100% and 100%, top 99.8% and 99.6% | `signoff run --only coverage` |
| static IR drop | 1% tile, 2% top (3% in all) | tile 0.61%; top not run | runs/tile_signoff.rst |
| DRC, LVS, routing, antennas | clean | tile: 11,340 router violations, 671 DRC markers, 432 shorts; no antenna rules in the kit | runs/tile_signoff.rst |

## Closed and open

Closed at this commit: the specification (doc/spec.rst), the interface
(doc/interface.rst), the review table (doc/design_review.rst), the reference
model and its generated cases, the full-size RTL of both levels, both
testbenches, mutants and coverage above the bars at both levels, the
constraints of both levels in both modes, placement and scan of both levels,
and the project's own checks (four-state reset, layout and clock targets, scan
shift at both levels, flat timing), each with a self-test that fails on a bad
input. On the routed tile, sign-off's second whole run passes 19 checks, among
them equivalence, gate-level simulation, crossings, placement, grid, IR drop,
power, corners, parasitics and all the constraint checks, and every check that
fails is on the pending list (runs/tile_signoff.rst).

Open, each listed in signoff/pending with its figure:

- the tile's routing: its register-file region is too dense for the router,
  which left 11,547 violations after two rounds (runs/tile_route.rst)
- the tile's setup (-316.9 ps on the lanes' forwarding into the register file)
  and hold (-43.9 ps), slew on 957 pins, and clock-pin slew at TT
- the tile's clock insertion, 239.9 ps against 200 ps
- the top's routing, final stage and sign-off run, and with them flat timing;
  the top's clock tree puts its registers 600 ps after the edge to stand level
  with the tiles' flops, and took 7,907 hold buffers
- sign-off's `rtl` check on the tile reports 3,801 registers whose next state
  differs from the RTL over random cycles, while equivalence with the
  synthesised netlist passes; this has not been traced
- the RTL freeze: the first pass points at the tile's forwarding and register
  file, and at the enables that the split clock gates share
- cell counts above the plan, within the allowed size at both levels
- the CI floorplan check holds the placed tile only; the top's targets are
  checked by `make signoff`

## Building

Tools needed: `signoff` (the project's sign-off command), Yosys, OpenROAD,
Verilator, Icarus Verilog, Python 3, and OpenROAD-flow-scripts' ASAP7 platform
in `$FLOW_HOME`. `build/` holds every product.

| command | what it does |
|---|---|
| `make check` | the test command: lock, design, benches, mutants and coverage of both levels under `signoff`, the reference model's self-test and case check, the tile through global placement, the floorplan check, and `signoff run --early` at both levels |
| `make place BLOCK=hsr_tile` | the tile through synthesis, floorplan, power grid and placement |
| `make hsr_top-place` | the same for the top, with the tile's placed views |
| `make scan scan-shift` | the tile's scan chains and the shift simulation through them |
| `make hsr_top-scan hsr_top-scan-shift` | the top's scan chains and the shift simulation through them |
| `tb/run_bench.sh top all` | the top bench under Verilator, outside `signoff` |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |
| `make final BLOCK=hsr_tile` | the tile through scan, clock tree, routing and the final stage to GDS |
| `make hsr_top-final TILE_VIEW_STAGE=6_final` | the top through scan, clock trees, routing and the final stage, on the routed tile's views |
| `make signoff` | both levels built to GDS, `signoff run` at each level, then the project's own checks (four-state reset, layout and clock targets at both levels, scan shift at both levels, flat timing and the checks' self-test), with a summary that exits non-zero on any miss |
| `make checks-selftest` | each own check on a bad input; passes only if every check fails on it |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels, and the tile's pin order, in build/handoff |

The repository's layout: `rtl/` (Verilog, one module per file), `tb/` (benches
and macro models), `model/` (reference model), `tests/cases/` (generated
cases), `constraints/` (SDC by level), `flow/` (the Tcl flow library and each
block's setup, floorplan, power grid, clock and ECO files), `signoff/`
(sign-off configurations and the pending list), `doc/`, `runs/` (run table,
records and pictures).
