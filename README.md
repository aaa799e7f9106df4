# Brickyard-HSR

Brickyard-HSR is the hidden-surface-removal macro of a tile-based mobile GPU. It
takes a 32x32-pixel screen tile's primitives as 256-bit records (three edge
functions and a depth plane), resolves 2x multisampled D24 depth, and sends the
pixel dispatcher the tag of the visible primitive for every sample. The macro,
`hsr_top`, holds eight copies of one hardened depth-test tile, `hsr_tile`, and
nine SRAMs, on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C).

![hsr_top after placement: the L-shaped core with the notch at the top right, tiles 0-3 in the upper arm and 4-7 in the right arm, sample SRAMs on the left edge and the hub's SRAMs at the inner corner](runs/hsr_top_place.png)

The design is **not signed off**. Both levels are synthesised and placed at full
size. Clock trees, routing, GDS and the full sign-off run are the next work (see
"Open" below).

## Targets and measured results

Figures come from commit `COMMIT`, the run named in each row.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, all pairs ambiguous | at least 87.5% of peak | 95.3% | top bench, run `workload`, under `signoff run --only bench` |
| split-column workload (a known limit) | reported only | 50.0% | top bench, run `split` |
| core clock | 888.8 ps at SS with 5% OCV and 27 ps uncertainty | setup slack after placement: tile +0.2 ps, top +5.5 ps (ideal clocks) | `make place` for each level, runs/README.rst |
| hold at FF | met | not judged yet: no clock tree | - |
| tile cells | about 26,000 (planned) | 45,607 after synthesis with the units kept apart | build report `synth_stat.txt`, runs/tile_unit_names.rst |
| top cells (tiles and SRAMs aside) | about 16,000 (planned) | 39,365 after synthesis | build report `synth_stat.txt` |
| SLVT share | at most 35% at each level | tile 3.1%, top 1.5% after placement | flow/checks/vt_share.py |
| utilisation | 52% tile, 54% top over the L | see runs/README.rst | `make floorplan-check` |
| register file region | within half the tile core | see runs/tile_region_place.rst | `make floorplan-check` |
| mutants caught | 26 of 30 overall, 14 of 20 control | tile 30 of 30 and 19 of 20, top 29 of 30 and 18 of 20 | `signoff run --only mutants` |
| static IR drop | 1% tile, 2% top (3% in all) | not run yet | - |
| DRC, LVS, routing, antennas | clean | not run yet | - |

## Closed and open

Closed at this commit: the specification (doc/spec.rst), the interface
(doc/interface.rst), the review table (doc/design_review.rst), the reference
model and its generated cases, the full-size RTL of both levels, both
testbenches (every run passes), mutants above the bars at both levels, the
constraints of both levels in both modes, and placement of both levels with
positive setup slack at SS.

Open, each listed in signoff/pending with its figure:

- scan insertion and the shift simulation through every chain
- clock trees, routing, GDS, the tile's routed views, and a full sign-off run
  at both levels
- static IR drop with the tiles' power carried to the top
- coverage (held from RTL freeze on)
- the cell counts above the plan: the tile's units are synthesised apart, so
  the register file's read multiplexers are not reduced for LANES = 4, and the
  hub's classification setup computes each record exactly per row

## Building

Tools needed: `signoff` (the project's sign-off command), Yosys, OpenROAD,
Verilator, Icarus Verilog, Python 3, and OpenROAD-flow-scripts' ASAP7 platform
in `$FLOW_HOME`. `build/` holds every product.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, benches and mutants of both levels under `signoff`, the reference model's self-test and case check, the tile through global placement, the floorplan check, and `signoff run --early` at both levels |
| `make place BLOCK=hsr_tile` | the tile through synthesis, floorplan, power grid and placement |
| `make place BLOCK=hsr_top` | the same for the top (needs the tile's placed views) |
| `tb/run_bench.sh top all` | the top bench under Verilator, outside `signoff` |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

The repository's layout: `rtl/` (Verilog, one module per file), `tb/` (benches
and macro models), `model/` (reference model), `tests/cases/` (generated
cases), `constraints/` (SDC by level), `flow/` (the Tcl flow library and each
block's setup, floorplan, power grid, clock and ECO files), `signoff/`
(sign-off configurations and the pending list), `doc/`, `runs/` (run table,
records and pictures).
