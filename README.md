# Brickyard-HSR

Brickyard-HSR is the hidden-surface-removal macro of a tile-based mobile GPU. It
takes a 32x32-pixel screen tile's primitives as 256-bit records (three edge
functions and a depth plane), resolves 2x multisampled D24 depth, and sends the
pixel dispatcher the tag of the visible primitive for every sample. The macro,
`hsr_top`, holds eight copies of one hardened depth-test tile, `hsr_tile`, and
nine SRAMs, on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C).

![hsr_top after placement: the L-shaped core with the notch at the top right, tiles 0-3 in the upper arm and 4-7 in the right arm, sample SRAMs on the left edge and the hub's SRAMs at the inner corner](runs/hsr_top_place.png)

The design is **not signed off**. Both levels are synthesised and placed at full
size, and the tile has scan chains. The tile's clock tree misses its insertion
budget, so nothing is routed yet (see "Open" below).

## Targets and measured results

Bench, mutant and early figures come from `make check` at commit 7cdc970; the
RTL and benches are unchanged since. Flow figures name their run in
runs/README.rst.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, all pairs ambiguous | at least 87.5% of peak | 95.3% | top bench, run `workload` |
| split-column workload (a known limit) | reported only | 50.0% | top bench, run `split` |
| tile setup at SS, 5% OCV, 27 ps uncertainty | met at 888.8 ps | -1.7 ps placed, -24.9 ps after scan (ideal clocks) | runs 12 and 18 |
| top setup at SS, same conditions | met at 888.8 ps | +5.5 ps placed (ideal clocks), before the SDC change of commit c593006 | runs/hsr_top_place.rst |
| hold at FF | met | not judged yet: no clock tree | - |
| tile clock insertion at SS | at most 200 ps | 338 ps, so the clock stage stops | runs 13 to 15 |
| tile cells | about 26,000 planned, 78,000 allowed | 45,607 with units kept (26,404 flat) | doc/spec.rst, Sizes |
| top cells, tiles and SRAMs aside | about 16,000 planned, 48,000 allowed | 39,365 | doc/spec.rst, Sizes |
| SLVT share | at most 35% at each level | tile 3.1%, top 1.8% after placement | flow/checks/vt_share.py |
| tile utilisation | 52% | 51.9%, core 103.7 x 104.2 um | run 12 |
| register-file region | within half the tile core | 31% of the core | runs/tile_region_place.rst |
| scan | full scan, chains per domain | tile: two chains of 3,300, shifted clean; top: not inserted | `make scan-shift`, run 18 |
| mutants caught | 26 of 30 overall, 14 of 20 control | tile 30 and 19, top 29 and 18 | `signoff run --only mutants` |
| static IR drop | 1% tile, 2% top (3% in all) | not run yet | - |
| DRC, LVS, routing, antennas | clean | not run yet | - |

## Closed and open

Closed at this commit: the specification (doc/spec.rst), the interface
(doc/interface.rst), the review table (doc/design_review.rst), the reference
model and its generated cases, the full-size RTL of both levels, both
testbenches (every run passes under sign-off's bench check), mutants above the
bars at both levels, the constraints of both levels in both modes (both early
runs pass), placement of both levels, and the tile's scan chains with their
shift simulation.

Open, each listed in signoff/pending with its figure:

- the tile's clock tree (338 ps of insertion against 200 ps), and with it the
  tile's routing, GDS and routed views, then the same for the top
- scan chains of the top, and the setup lost to the scan flops in the tile
- static IR drop with the tiles' power carried to the top
- coverage (judged from RTL freeze on) and a full sign-off run at both levels
- cell counts above the plan: the tile's units are synthesised apart, so the
  register file's read multiplexers are not reduced for LANES = 4, and the
  hub's classification setup computes each record exactly per row
- the CI floorplan check holds the placed tile only; the top's L, channel and
  orientation rules are checked inside its floorplan and placement stages

## Building

Tools needed: `signoff` (the project's sign-off command), Yosys, OpenROAD,
Verilator, Icarus Verilog, Python 3, and OpenROAD-flow-scripts' ASAP7 platform
in `$FLOW_HOME`. `build/` holds every product.

| command | what it does |
|---|---|
| `make check` | the test command: lock, design, benches and mutants of both levels under `signoff`, the reference model's self-test and case check, the tile through global placement, the floorplan check, and `signoff run --early` at both levels |
| `make place BLOCK=hsr_tile` | the tile through synthesis, floorplan, power grid and placement |
| `make hsr_top-place` | the same for the top, with the tile's placed views |
| `make scan scan-shift` | the tile's scan chains and the shift simulation through them |
| `tb/run_bench.sh top all` | the top bench under Verilator, outside `signoff` |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

The repository's layout: `rtl/` (Verilog, one module per file), `tb/` (benches
and macro models), `model/` (reference model), `tests/cases/` (generated
cases), `constraints/` (SDC by level), `flow/` (the Tcl flow library and each
block's setup, floorplan, power grid, clock and ECO files), `signoff/`
(sign-off configurations and the pending list), `doc/`, `runs/` (run table,
records and pictures).
