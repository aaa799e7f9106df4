# Brickyard-HSR

Brickyard-HSR is the hidden-surface-removal macro of a tile-based mobile GPU. It
takes a 32x32-pixel screen tile's primitives as 256-bit records (three edge
functions and a depth plane), resolves 2x multisampled D24 depth, and sends the
pixel dispatcher the tag of the visible primitive for every sample. The macro,
`hsr_top`, holds eight copies of one hardened depth-test tile, `hsr_tile`, and
nine SRAMs, on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C).

![hsr_top after routing (run 84): the L-shaped die with the notch at the top right (drawn as its blockages on every layer), tiles 0-3 in the upper arm and 4-7 in the right arm, the spines between them and the hub at the inner corner; signal wires on every layer](runs/hsr_top_final.png)

The design is **not signed off**. The RTL is frozen at commit 9550d82, the
last commit that changed rtl/ (see "RTL freeze" below). Both levels have been
taken to GDS and through `make signoff` from end to end.

Run 84 is `make signoff` (commit 04d9b4b) started in an empty build folder.
It rebuilt the tile from synthesis to GDS in 47 minutes: its clock stage
keeps the insertion at 174.3 ps (190.6 ps once routed, within the 200 ps
budget), the router left 159 markers after ten rounds, all in the register
file's strip, and setup misses by 208.4 ps at SS and hold by 17.3 ps at FF,
with no routed repair. It then built the top on that tile, from synthesis
to GDS in 3.6 hours: the router left 49 markers after four rounds, and the
routed repair took setup on extracted parasitics from -56.3 ps to -23.4 ps
(TNS -113.1 ps) and hold from -16.8 ps to +6.1 ps (run record "make
signoff: steps side by side"). A session stop cut it off in the top's
sign-off. Run 85 is `make signoff` at commit cb64e07 in the same build
folder, where every build stamp was current, so it ran both sign-off steps
and every own check on run 84's databases (run record "make signoff: run
through"):

- the tile's sign-off ends SIGNOFF OPEN with 21 checks passing; routing,
  lvs, slack, clocks and electrical are open, each on the pending list;
- the top's sign-off passes 21 checks, among them the grid, IR drop (1.39%
  on VDD, 1.04% on VSS), macros, crossings, power and every constraint
  check, and leaves routing (54 markers, 10 shorts), drc (4 router markers
  on M4 in the deck's 541 of 2,704 windows), lvs (5 shorts), slack (setup
  -25.3 ps at SS on 22 endpoints, every hold item met), clocks (clock-pin
  slew at TT up to 123.8 ps on 22 pins), electrical (17 slew pins at SS)
  and levels open. Its verdict was SIGNOFF FAIL, for one reason: the
  pending row for IR drop, which had covered run 69's 2.82% on VSS, was
  still listed though nothing failed under it. With the row removed, run
  86 (`make signoff` again at commit 626e9bb, nothing rebuilt) gives both
  levels' figures to the digit and ends the top's sign-off SIGNOFF OPEN
  with 22 checks passing, every failing item under a pending row;
- flat timing finds the tiles' own setup miss (-201.7 ps at SS) and, across
  the tile boundary, the core reset into tiles 4 to 7 short by up to 60.3 ps,
  which the top's sign-off against the tile's Liberty does not flag; hold
  misses by 2.2 ps inside the tiles;
- the four-state run, the pair hold proof, the layout, clock and
  scan-shift checks of both levels and the checks' self-test pass. The
  proofs of the top's three surviving mutants came in while the run was
  going, so only their self-tests ran in it; run 86 ran all four proofs,
  and they pass. Run 86 ends `signoff: 12 passed, 3 missed`, the misses
  being the two sign-off steps and flat timing, each on the pending list.

![hsr_tile of run 84 after routing: the register file's strip along the bottom, the pins on the left edge, and the free rows at the right of the lanes](runs/hsr_tile_final.png)

## Targets and measured results

Bench, mutant, coverage and early figures come from `make check`; flow and
sign-off figures name their run in the run table (runs/README.rst). Runs up to
41 were made with the flow scripts of commit 2eaa9cf, with the router's rounds
capped as the run records say. Run 42 is run 41's global routing followed by
the detailed-routing and final stages of commit 8546c88, run directly on eight
threads. Run 43 went through make with the flow of commit 8546c88 less its
split of routing into two sessions, in the fixed tile outline that commit
51e56da took back. Run 46 went through make in a build folder of its own with
the flow of commit c9a20a4. Run 52 is run 46's global routes routed in ten
rounds, the setting that commit 942bc9a made the flow's, then the final stage
and sign-off through make. Run 53 is the top from run 50's scan database
through make with the flow of commit 8522ed9 (two stamps set by hand, as its
record says), and its checks ran in groups (run record "Top: fourth pass"). Run 56 is the top rebuilt from synthesis through make with
the flow of commit 3bef4bf, whose global-routing stage it started again after
a first start with the hold margin that commit dde5b4e had raised. Run 68 is
the tile rebuilt from synthesis through make in an empty build folder with
the flow of commit 00ec0f6, and its sign-off ran with the configuration of
commit a95f296. Run 69 is the top rebuilt from synthesis through make on
run 68's tile with the same flow, to GDS. Run 70 is a trial of the routed
repair stage on run 68, in a scratch checkout, not in the flow. Commit
fa185b0 then took the register file's placement padding off after the
placement stage's legalisation and before its legality check, since
placement does not repeat exactly from run to run and one CI run in five
stopped there on a padded cell (flow/lib/3_place.tcl); that changes the
inputs of every stage from the floorplan on, so make would rebuild both
levels from the tile's floorplan, and no run has been made with it beyond
the tile's placement. The top's whole sign-off run on run 69 ran with the
configuration of commit fa185b0, and flat timing on the same run folders.
Runs 71 and 72 are trials of the tile's placement in a scratch checkout of
commit fa185b0, not in the flow. Run 73 is the top's routed repair stage tried
on run 69's routed database in a scratch checkout of commit fa185b0, with
the changes that commit db2c18a then made to the stage. Run 74 is the top's
floorplan stage with the grid of commit 9520202, in a scratch build folder.
Run 75 is the tile rebuilt by make from its floorplan with the flow of
commit 9520202 (its synthesis stamp was current), in the build folder that
held runs 68 and 69, and its sign-off ran with the configuration of commit
c2f9150. Runs 76 to 78 are the top's clock stage tried on run 69's scan
database in a scratch build folder, run 77 with the clock stage of commit
5589139 and run 78 with that of commit c2f9150. Run 79 is the top rebuilt by
make from its floorplan on run 75's tile with the flow of commit c2f9150,
stopped in detailed routing. Run 80 is a trial of the tile's global routing
in a scratch checkout. Run 81 is the top's clock stage of commit 23a59cf
tried on run 79's scan database in a scratch build folder, and run 82 the
top rebuilt by make from its clock stage with the flow of commit 23a59cf.
Run 84 is `make signoff` at commit 04d9b4b from an empty build folder, to
the top's GDS, and runs 85 and 86 are `make signoff` again in its build
folder at commits cb64e07 and 626e9bb, with nothing rebuilt.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, all pairs ambiguous | at least 87.5% of peak | 95.3% | top bench, run `workload` |
| split-column workload (a known limit) | reported only | 50.0% | top bench, run `split` |
| tile setup at SS, 5% OCV, 27 ps uncertainty | met at 888.8 ps | -208.4 ps routed and extracted (sign-off; 436 endpoints, the control block's evict data), outputs -23.9 ps (50 of 280), no routed repair | run 84 |
| tile hold at FF | met | -17.3 ps (sign-off, 201 endpoints, the fill data inputs); -11.8 ps at TT, -7.6 ps at SS | run 84 |
| top setup at SS, same conditions | met at 888.8 ps | -25.3 ps routed, repaired and extracted (sign-off's slack check; `depth_ld_data[74]` into `u_store/port_depths[58]`, 22 endpoints), against the tile's Liberty; flat timing -201.7 ps (the tiles' own paths), and across the tile boundary -60.3 ps on the core reset into tiles 4 to 7 | run 84, signed off in run 85 |
| top hold | met | met at every corner in both modes (sign-off's slack check); flat timing -2.2 ps at FF on 8 endpoints inside the tiles, every tile boundary met by 19.6 ps at least | run 84, signed off in run 85 |
| tile clock insertion at SS | at most 200 ps | 190.6 ps from the port (own clock targets check, passes), 181.5 to 187.3 ps in the tile's Liberty; 174.3 ps at the clock stage | run 84 |
| tile cells | about 26,000 planned, 78,000 allowed | 42,572, buffers and ties aside (48,220 in all) | sign-off's size check, run 84 |
| top cells, tiles and SRAMs aside | about 16,000 planned, 48,000 allowed | 37,351, buffers and ties aside | sign-off's size check, run 85 |
| SLVT share | at most 35% at each level | tile 5.5% routed, top 5.6% routed | layout targets on run 84 |
| tile utilisation | 52% | 51.7%, core 104.976 x 105.300 um, die 11,512.8 um² | layout targets on run 84 |
| top utilisation | 54% over the L | 53.6% routed (layout targets), L die 201,553.9 um² in a 518.40 um box | run 84 |
| plain channels between tiles | at most 12 um | 0.012 um | layout targets on run 84 |
| register-file region | within half the tile core | 31% of the core | layout targets on run 84 |
| scan | full scan, chains per domain | tile: two chains of 3,300 (run 84); top: 4,409 + 4,408 (core) and 147 (APB) with 16 tile links, synchronisers off the chains (run 84); all shift clean | the shift simulations of `make scan-shift` and `make hsr_top-scan-shift`, run on those databases |
| mutants caught | 26 of 30 overall, 14 of 20 control | tile 30 and 19, top 29 and 18 | `signoff run --only mutants` |
| coverage | 90% of lines and branches | tile 100% and 100%, top 99.8% and 99.6% | `signoff run --only coverage` |
| static IR drop | 1% tile, 2% top (3% in all) | tile 0.34% on VDD, 0.27% on VSS (sign-off, run 84); top 1.39% on VDD, 1.04% on VSS (sign-off, run 85) | runs 84 and 85 |
| DRC, LVS, routing, antennas | clean | tile: 159 router rule markers and 47 shorts, no DRC marker in 36 of 121 windows, 23 shorts in the GDS (run 84); top: 54 rule markers and 10 shorts (sign-off's routing check), DRC 4 router markers on M4 in 541 of 2,704 windows, 5 shorts in the GDS (run 84, signed off in run 85); no antenna rules in the kit | runs 84 and 85 |

## Closed and open

Closed at this commit: the specification (doc/spec.rst), the interface
(doc/interface.rst), the review table (doc/design_review.rst), the reference
model and its generated cases, the full-size RTL of both levels (frozen), both
testbenches, mutants and coverage above the bars at both levels, the
constraints of both levels in both modes, placement and scan of both levels,
and the project's own checks (four-state reset, layout and clock targets, scan
shift at both levels, flat timing), each with a self-test that fails on a bad
input. On the routed tile of run 84, the sign-off step of `make signoff`
ends SIGNOFF OPEN: it passes 21 checks, among them rtl, equivalence,
gate-level simulation, crossings, placement, grid, drc (on the deck's 36 of
121 windows), IR drop, power, corners, parasitics, mutants and all the
constraint checks, and every check that fails is on the pending list (run
record "make signoff: steps side by side"). The layout targets, the clock
targets with the tree's insertion and the scan shift pass on it.
On the routed top of run 84, the top's sign-off step of run 86 ends
SIGNOFF OPEN and passes 22 checks: lock, size, design, structure, bench,
coverage, equivalence, gate-level simulation, placement, rtl, mutants,
crossings, grid, power, macros, IR drop, parasitics, corners, exceptions,
constrained, sdc and goals, and every check that fails is on the pending
list (run record "make signoff: run through"). The project's layout,
clock and scan-shift checks pass on it.

Open, each listed in signoff/pending with its figure:

- the tile's routing: the register file's read multiplexers gather in one
  20 x 20 um window of its strip, with 444 to 548 signal pins in each 5 um
  bin there (run 68); the router left 159 markers and 47 shorts after ten
  rounds on run 84, all in the strip and 150 in that window (run 75: 249
  and 61, 167 in the window), and lvs finds 23 shorts there. Placement padding (runs
  44 and 71, the second with three sites for cells of five pins or more)
  and a placement run on to 3% overflow (run 72) left the window's pin
  density as it was; run 71's router still left 165 markers (101 in the
  window, 60 of them shorts), run 72 overflowed global routing, and a taller region
  left the lanes too full for the clock stage's hold buffers (run 45; run
  record "Tile: spreading the register file's read multiplexers")
- the tile's timing with no routed repair: setup -208.4 ps at SS on run 84
  (run 75: -82.1 ps), the worst path a weak read-multiplexer gate of the
  register file driving a long wire into the control block's evict data,
  the evict_data outputs -23.9 ps against their budget, hold -17.3 ps at
  FF and -7.6 ps at SS on the fill data inputs, and 823 slew misses at SS
  in the register file; the routed repair
  stage is off for the tile, since routing every wire again after it (run
  70) nearly doubled the strip's markers (run record "Tile: routed repair
  on run 52")
- the tile's TT clock-pin slew, up to 73.6 ps against 60 ps on 20 pins of the
  register file (run 84)
- the top's setup at SS in function mode, -25.3 ps on 22 endpoints of the
  store's depth load data after the routed repair, and 17 pins over the
  slew limit at SS (worst u_spine_right/pair_issued_out[10]_reg/D, 530 ps)
- flat timing across the tile boundary: the core reset from
  u_core_reset_sync into rst_n_reg of tiles 4 to 7 misses setup by up to
  60.3 ps, where the top's sign-off finds +44.7 ps. One BUFx24 drives the
  four tiles' reset pins over a long wire, the edge reaches u_tile7 with a
  slew of 552.5 ps, and that slew slows the tile's first buffer by about
  85 ps, which the tile's Liberty cannot show: its setup on core_rst_n is
  a single value, and it sets no slew limit on any pin. Inside the tiles
  flat timing repeats the tile's own misses (-201.7 ps) and finds hold
  short by 2.2 ps on 8 endpoints
- the top's routing on run 84: 54 rule markers and 10 shorts after the
  routed repair's second routing, no opens; drc finds 4 of those markers
  on M4 in 541 of the die's 2,704 windows, and lvs 5 shorts, none into a
  tile
- the top's clock-pin slew at TT, up to 123.8 ps on 22 pins on two leaves
  behind copies of the hub's clock gates (the skid record and the
  dispatcher's bus pair record); the port registers now meet their limit
- the top's levels check, which needs the tile's sign-off to pass
- cell counts above the plan, within the allowed size at both levels
- `make signoff` from an empty build folder takes about 7 hours (run 84:
  the tile's build 47 minutes, the top's 3.6 hours; run 85: the sign-off
  steps and checks 2.3 hours), so it has run to the end only across two
  starts in one build folder (runs 84 and 85); the CI floorplan check
  holds the placed tile only
- four mutants survive the mutation checks, whose own proofs of them are
  undecided at these sizes: 101 in the tile (u_issue.starting stuck at 1
  in the pair gate's enable), and 28, 90 and 105 at the top (the hub's
  start taken from `start_ready` alone, the accept mask loaded without a
  verdict, and the fill write of entry 25 of tile 6 on every beat). No
  bench can catch them, since none changes an output in function mode, and
  `make mutant-proof` proves this for each by k-induction with scan_en at
  0, with a cover showing the checked case reached after reset and a
  self-test that must fail on one edited RTL line (tb/README.rst, "Changes
  no bench can see"). Two of them, 28 and 105, are visible at the hub or
  the tile alone with free inputs and stay hidden only because of how the
  sample store drives them, so their proofs run on the top with unrelated
  blocks cut loose

## RTL freeze

The RTL is frozen at commit 9550d82; rtl/ has not changed since, and the
freeze is declared at the commit of this README. The first full pass called
for no RTL change:

- The tile's register paths met at placement (+7.9 ps on run 46) and after
  the clock stage's repair its worst path read -40.2 ps on placement
  estimates; its routed misses follow the register file's congestion and
  the missing routed repair, and its markers fall with each router round
  (124 after ten, run 52).
- The top's register paths met after repair at the clock stage (run 38; its
  worst input path read -6.2 ps, scan ports aside), and its routed misses
  come from the stage without repair on run 42, the tile's clock latency and
  the scan paths across the arms.
- The register file's multiplexers follow from its ports as the
  specification's Register file section sets them (a read and a write port
  for each of the four lanes over 32 entries, and one 256-bit port for fill
  writes and evict reads), so their pin density is the design's; what is left
  is physical: more router rounds, the gate copies' clustering, and the split
  of the core between the strip and the lanes.

The outline follows the frozen netlist at the specification's utilisation:
the tile's die is 107.136 x 107.460 um (11,512.8 um²), the top's L-shaped die
lies in a 518.40 um box with a 259.20 um notch (201,553.9 um²).

## Building

Tools needed: `signoff` (the project's sign-off command), Yosys, OpenROAD,
Verilator, Icarus Verilog, SymbiYosys with Yices, Python 3, and OpenROAD-flow-scripts' ASAP7 platform
in `$FLOW_HOME`. `build/` holds every product.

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
| `make hsr_tile-views` | the routed tile's LEF and Liberty at SS, TT and FF, each corner in a session of its own, in build/hsr_tile/views |
| `make hsr_top-final` | the top through scan, clock trees, global and detailed routing, the routed repair (`flow/hsr_top/repair.tcl`) and the final stage: its floorplan, placement and scan on the tile views of `TILE_VIEW_STAGE` (the routed tile's, 6_final, by default; 3_place serves a trial frame only, since the top keeps the abstract that its floorplan read), its tree and later stages on the routed tile's views |
| `make signoff` | both levels built to GDS, `signoff run` at each level, then the project's own checks (four-state reset, the mutant proofs, layout and clock targets at both levels, scan shift at both levels, flat timing and the checks' self-test), with a summary that exits non-zero on any miss |
| `make mutant-proof` | proves by k-induction that surviving mutants 101 (tile), 28, 90 and 105 (top) change no output in function mode, each with a cover (`make mutant-proof-selftest` runs each proof on one edited RTL line, where it must fail) |
| `make checks-selftest` | each own check on a bad input; passes only if every check fails on it |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels, and the tile's pin order, in build/handoff |

The repository's layout: `rtl/` (Verilog, one module per file), `tb/` (benches
and macro models), `model/` (reference model), `tests/cases/` (generated
cases), `constraints/` (SDC by level), `flow/` (the Tcl flow library and each
block's setup, floorplan, power grid, clock and ECO files), `signoff/`
(sign-off configurations and the pending list), `doc/`, `runs/` (run table,
records and pictures).
