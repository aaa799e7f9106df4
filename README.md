# Brickyard-HSR

Brickyard-HSR is the hidden-surface-removal macro of a tile-based mobile GPU. It
takes a 32x32-pixel screen tile's primitives as 256-bit records (three edge
functions and a depth plane), resolves 2x multisampled D24 depth, and sends the
pixel dispatcher the tag of the visible primitive for every sample. The macro,
`hsr_top`, holds eight copies of one hardened depth-test tile, `hsr_tile`, and
nine SRAMs, on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C).

![hsr_top after placement: the L-shaped core with the notch at the top right, tiles 0-3 in the upper arm and 4-7 in the right arm, sample SRAMs on the left edge and the hub's SRAMs at the inner corner](runs/hsr_top_place.png)

The design is **not signed off**. Both levels have been taken to GDS once. The
tile (run 40) was routed with its router stopped after two rounds and has had
whole sign-off runs. The top (run 42) was routed in four router rounds to 39
markers and streamed with the tile's GDS; its whole sign-off run cannot end on
this machine, because the sign-off process was stopped twice by the
out-of-memory killer (at 39.9 GB, and at 47.9 GB of the machine's 47 GB
running alone), so its checks were run in groups (run record "Top sign-off:
first runs"). A second tile pass (run 43), with every flop named after its
register, routed to 1,768 markers, all in the register file's strip; its
routed repair, final stage and sign-off did not run. The RTL is not frozen
(see "Open" below).

## Targets and measured results

Bench, mutant, coverage and early figures come from `make check`; flow and
sign-off figures name their run in the run table (runs/README.rst). Runs up to
41 were made with the flow scripts of commit 2eaa9cf, with the router's rounds
capped as the run records say. Run 42 is run 41's global routing followed by
the detailed-routing and final stages of commit 8546c88, run directly on eight
threads (the committed stages set four; the router's first round gave the
same 16,081 markers on both). Run 43 went through make with the flow of
commit 8546c88 less its split of routing into two sessions (global and
detailed routing ran in one), in the fixed tile outline that commit 51e56da
took back.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, all pairs ambiguous | at least 87.5% of peak | 95.3% | top bench, run `workload` |
| split-column workload (a known limit) | reported only | 50.0% | top bench, run `split` |
| tile setup at SS, 5% OCV, 27 ps uncertainty | met at 888.8 ps | -316.9 ps, routed and extracted (sign-off); -125.9 ps on run 43, routed and extracted (flow) | runs 40 and 43 |
| tile hold at FF | met | -43.9 ps (sign-off); -34.5 ps on run 43 (flow) | runs 40 and 43 |
| top setup at SS, same conditions | met at 888.8 ps | -209.3 ps routed and extracted (sign-off's slack check; the synchronised core reset into the APB core), -78.4 ps on the APB request crossing's 888.8 ps bound | run 42 |
| top hold | met | -26.9 ps at FF (409 endpoints), -14.0 ps at TT | run 42 |
| tile clock insertion at SS | at most 200 ps | 239.9 ps (own check), 228.4 ps in the tile's Liberty; 207.9 ps at the clock stage of run 43 | runs 40 and 43 |
| tile cells | about 26,000 planned, 78,000 allowed | 45,607 with units kept (26,404 flat) | the specification, Sizes |
| top cells, tiles and SRAMs aside | about 16,000 planned, 48,000 allowed | 39,348 | sign-off's size check |
| SLVT share | at most 35% at each level | tile 5.1% routed, top 5.2% routed | layout targets on runs 40 and 42 |
| tile utilisation | 52% | 51.9%, core 103.7 x 104.2 um | run 12, layout targets |
| top utilisation | 54% over the L | 53.4% | layout targets on run 42 |
| plain channels between tiles | at most 12 um | 0.036 um | layout targets on run 42 |
| register-file region | within half the tile core | 31% of the core | layout targets on run 40 |
| scan | full scan, chains per domain | tile: two chains of 3,300; top: 4,409 + 4,408 (core) and 147 (APB), synchronisers off the chains; all shift clean | `make scan-shift`, `make hsr_top-scan-shift` |
| mutants caught | 26 of 30 overall, 14 of 20 control | tile 30 and 19, top 29 and 18 | `signoff run --only mutants` |
| coverage | 90% of lines and branches | tile 100% and 100%, top 99.8% and 99.6% | `signoff run --only coverage` |
| static IR drop | 1% tile, 2% top (3% in all) | tile 0.61%; top not judged yet | run 40 |
| DRC, LVS, routing, antennas | clean | tile: 11,340 router violations, 671 DRC markers, 432 shorts (run 40), 1,768 router markers (run 43); top: 39 router markers, DRC and LVS not judged yet; no antenna rules in the kit | runs 40, 42 and 43 |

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
fails is on the pending list (run record "Tile sign-off: first whole runs"). On
the routed top (run 42), sign-off passes lock, size, design, bench, coverage,
mutants, equivalence, gate-level simulation, rtl, structure (with the unread
input bits listed), placement, grid, crossings (with the crossings listed),
power, corners, sdc, constrained and exceptions, each failing only on the pending row that the first pass
had left for it; the project's layout targets pass on it.

Open, each listed in signoff/pending with its figure:

- the tile's routing: the register file's read and evict multiplexers gather
  in the middle of its strip (2,620 cells with 12,016 signal pins in 20 x 40
  um), where the router left 11,547 markers after two rounds on run 40 and
  1,768 after five on run 43 (run records "Tile routing: first pass" and
  "Tile routing: second pass")
- the tile's setup (-316.9 ps on run 40; -125.9 ps on run 43) and hold
  (-43.9 ps; -34.5 ps), slew on 957 pins, and clock-pin slew at TT; the routed
  repair stage that should take these has not yet run to its end
- the tile's clock insertion, 239.9 ps against 200 ps (207.9 ps at the clock
  stage of run 43)
- the top's timing: setup -209.3 ps at SS on the synchronised core reset's
  fan-out into the APB core and -158.5 ps inside the hub, hold -26.9 ps at FF
  (409 endpoints) and -14.0 ps at TT, and slew on 81 pins, with no timing
  repair after the tree, because repair on the top's global routes stops with
  GRT-0228; the APB request crossing misses its 888.8 ps bound by 78.4 ps
- the top's routing: 38 rule markers and 4 shorts on run 42; its database
  carries the tile's clock-stage abstract, not the routed tile's LEF
- the top's whole sign-off run and its lvs check, which outgrow this
  machine's memory (`tool:` rows, with no own check standing in): drc, IR
  drop and parasitics had not reached their verdicts in the group runs when
  this pass closed
- the top's clocks: port registers up to 58.2 ps from the mean arrival (44.4
  ps allowed) and clock-pin slew at TT up to 78.5 ps on 5 pins
- sign-off's `rtl` check on the tile of run 40 fails because its synthesis
  kept generated names for 2,010 flops; the synthesis now names every flop
  after its register, and the check passed on such a netlist in a scratch run,
  but no layout made from it has reached sign-off
- the RTL freeze: the first pass shows no path that needs a logic change
  (after repair at the clock stage, run 38, the top's register paths met and
  its worst input path read -6.2 ps, scan ports aside; the tile's misses
  follow its routing congestion); the register file's multiplexer placement
  is to be tried physically before the RTL is frozen
- flat timing of the routed top with the routed tile in place fails: setup
  -308.9 ps and hold -43.9 ps, both the tile's own paths, and func setup on
  the scan paths into and out of the right arm's tiles (down to -210.2 ps)
- the tile's outline grows by about 1% with the renamed netlist, so the top's
  floorplan follows it in the next pass
- cell counts above the plan, within the allowed size at both levels
- the CI floorplan check holds the placed tile only; the top's targets are
  checked by `make signoff`, which has not been run end to end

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
| `make final BLOCK=hsr_tile` | the tile through scan, clock tree, global and detailed routing, the routed repair (`make eco`) and the final stage to GDS |
| `make hsr_top-final TILE_VIEW_STAGE=6_final` | the top through scan, clock trees, global and detailed routing and the final stage, on the routed tile's views |
| `make signoff` | both levels built to GDS, `signoff run` at each level, then the project's own checks (four-state reset, layout and clock targets at both levels, scan shift at both levels, flat timing and the checks' self-test), with a summary that exits non-zero on any miss |
| `make checks-selftest` | each own check on a bad input; passes only if every check fails on it |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels, and the tile's pin order, in build/handoff |

The repository's layout: `rtl/` (Verilog, one module per file), `tb/` (benches
and macro models), `model/` (reference model), `tests/cases/` (generated
cases), `constraints/` (SDC by level), `flow/` (the Tcl flow library and each
block's setup, floorplan, power grid, clock and ECO files), `signoff/`
(sign-off configurations and the pending list), `doc/`, `runs/` (run table,
records and pictures).
