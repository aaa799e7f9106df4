# Brickyard-HSR

Brickyard-HSR is the hidden-surface-removal macro of a tile-based mobile GPU. It
takes a 32x32-pixel screen tile's primitives as 256-bit records (three edge
functions and a depth plane), resolves 2x multisampled D24 depth, and sends the
pixel dispatcher the tag of the visible primitive for every sample. The macro,
`hsr_top`, holds eight copies of one hardened depth-test tile, `hsr_tile`, and
nine SRAMs, on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C).

![hsr_top after routing (run 69): the L-shaped die with the notch at the top right (drawn as its blockages on every layer), tiles 0-3 in the upper arm and 4-7 in the right arm, the spines between them and the hub at the inner corner; signal wires on every layer](runs/hsr_top_final.png)

The design is **not signed off**. The RTL is frozen at commit 9550d82, the
last commit that changed rtl/ (see "RTL freeze" below). Both levels have been
taken to GDS. Every product was rebuilt from this repository on a new
machine, since the build folder of the runs before did not survive. The
tile's latest pass (run 68) carries the deeper clock tree that runs 57 to 65
tried: its insertion is 192.8 ps from the port at SS once routed, within the
200 ps budget, against 258.2 ps on run 52. It was routed in ten router rounds
to 215 markers, all in the register file's strip, streamed to GDS, and had a
whole sign-off run, which ends SIGNOFF OPEN: 20 checks pass, and routing,
drc, lvs, slack, clocks and electrical are open, each on the pending list
(run record "Tile: fourth pass"). The top was last routed on run 52's tile
views and taken to GDS (run 53: 87 router markers, -126.2 ps and hold -19.0
ps in the flow on extracted parasitics). No whole sign-off run of the top
ends on this machine, because the sign-off process outgrows its 47 GB (run
record "Top sign-off: first runs"), so the top's checks ran in groups on run
53 (run record "Top: fourth pass"). Run 53's database carries the tile
abstract of the tile's placement stage, which leaves bands along the tiles'
bottom and top edges free where the routed tile has metal, and lvs of its
GDS finds top nets shorted to metal inside `u_tile0` and `u_tile1` there,
among 9 shorts.

The flow at this commit builds the top's frame on the routed tile's abstract,
takes the right arm's scan ports to the bottom edge under its spine, and puts
M5 straps at 1.08 um over the memories. Run 56 took it through global
routing on run 52's tile (-111.4 ps and hold -33.7 ps on the global routes,
against -213.5 ps and -14.1 ps for run 53; run record "Top: fifth pass"), and
its detailed routing never ended. Run 69, the top on run 68's tile, read -14.4
ps at its clock stage and -203.3 ps with hold -36.6 ps on its last global
routes, was routed in four router rounds to 85 markers (run 53: 87), and
its final stage reads -255.7 ps and hold -14.8 ps on extracted parasitics,
the worst paths through one buffer that setup repair had cloned (run record
"Top: sixth pass"). Of sign-off, only lvs has run on run 69: 6 shorts,
none into a tile, where run 53 had three into tile metal. Every other
sign-off figure of the top below is still run 53's, on run 52's tile.

![hsr_tile of run 68 after routing: the register file's strip along the bottom, the pins on the left edge, and the free rows at the right of the lanes](runs/hsr_tile_final.png)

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
record says), and its checks ran in groups with the configuration of this
README's commit. Run 56 is the top rebuilt from synthesis through make with
the flow of commit 3bef4bf, whose global-routing stage it started again after
a first start with the hold margin that commit dde5b4e had raised. Run 68 is
the tile rebuilt from synthesis through make in an empty build folder with
the flow of commit 00ec0f6, and its sign-off ran with the configuration of
commit a95f296. Run 69 is the top rebuilt from synthesis through make on
run 68's tile with the same flow, to GDS. Run 70 is a trial of the routed
repair stage on run 68, in a scratch checkout, not in the flow. This
README's commit then takes the register file's placement padding off after
the placement stage's legalisation and before its legality check, since
placement does not repeat exactly from run to run and one CI run in
five stopped there on a padded cell (flow/lib/3_place.tcl); that changes
the inputs of every stage from the floorplan on, so make would rebuild
both levels from the tile's floorplan, and no run has been made with it
beyond the tile's placement.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, all pairs ambiguous | at least 87.5% of peak | 95.3% | top bench, run `workload` |
| split-column workload (a known limit) | reported only | 50.0% | top bench, run `split` |
| tile setup at SS, 5% OCV, 27 ps uncertainty | met at 888.8 ps | -101.4 ps routed and extracted (sign-off; 176 endpoints), outputs -57.7 ps (69 of 280), no routed repair | run 68 |
| tile hold at FF | met | -14.3 ps (sign-off, 105 endpoints) | run 68 |
| top setup at SS, same conditions | met at 888.8 ps | -116.1 ps routed and extracted (sign-off's slack check; `scan_in[15]` into `u_tile7`, 102 endpoints), against the tile's Liberty | run 53 |
| top hold | met | -19.0 ps at FF (294 endpoints, a tile output into the right spine), -7.7 ps at TT | run 53 |
| tile clock insertion at SS | at most 200 ps | 192.8 ps from the port (final stage; own check passes), 183.2 to 189.4 ps in the tile's Liberty; 174.3 ps at the clock stage | run 68 |
| tile cells | about 26,000 planned, 78,000 allowed | 42,572, buffers and ties aside (48,323 in all) | sign-off's size check, run 68 |
| top cells, tiles and SRAMs aside | about 16,000 planned, 48,000 allowed | 39,692 | sign-off's size check on the synthesis of runs 50 and 53 |
| SLVT share | at most 35% at each level | tile 5.4% routed, top 5.9% routed | layout targets on runs 68 and 53 |
| tile utilisation | 52% | 51.7%, core 104.976 x 105.300 um, die 11,512.8 um² | layout targets on run 68 |
| top utilisation | 54% over the L | 53.6% routed (layout targets), L die 201,553.9 um² in a 518.40 um box | run 53 |
| plain channels between tiles | at most 12 um | 0.012 um | layout targets on run 53 |
| register-file region | within half the tile core | 31% of the core | layout targets on run 68 |
| scan | full scan, chains per domain | tile: two chains of 3,300 (run 46); top: 4,409 + 4,408 (core) and 147 (APB), synchronisers off the chains; all shift clean | `make scan-shift`, `make hsr_top-scan-shift` |
| mutants caught | 26 of 30 overall, 14 of 20 control | tile 30 and 19, top 29 and 18 | `signoff run --only mutants` |
| coverage | 90% of lines and branches | tile 100% and 100%, top 99.8% and 99.6% | `signoff run --only coverage` |
| static IR drop | 1% tile, 2% top (3% in all) | tile 0.34% on VDD, 0.27% on VSS (sign-off, run 68); top 2.33% on VDD and 2.05% on VSS at a hub SRAM (sign-off, run 53) | runs 68 and 53 |
| DRC, LVS, routing, antennas | clean | tile: 215 router rule markers and 44 shorts, 1 DRC marker in 36 of 121 windows, 25 shorts in the GDS (run 68); top: 79 rule markers and 7 shorts (sign-off's routing check, run 53), 14 wire segments within 20 nm of a tile's metal at the tiles' edges (scratch check), DRC not judged, 9 shorts in the GDS, two of them into tile metal at the tiles' edges (sign-off's lvs); no antenna rules in the kit | runs 68 and 53 |

## Closed and open

Closed at this commit: the specification (doc/spec.rst), the interface
(doc/interface.rst), the review table (doc/design_review.rst), the reference
model and its generated cases, the full-size RTL of both levels (frozen), both
testbenches, mutants and coverage above the bars at both levels, the
constraints of both levels in both modes, placement and scan of both levels,
and the project's own checks (four-state reset, layout and clock targets, scan
shift at both levels, flat timing), each with a self-test that fails on a bad
input. On the routed tile of run 68, sign-off's whole run ends SIGNOFF OPEN:
it passes 20 checks, among them rtl, equivalence, gate-level simulation,
crossings, placement, grid, IR drop, power, corners, parasitics and all the
constraint checks, and every check that fails is on the pending list (run
record "Tile: fourth pass"). The layout targets and, for the first time, the
clock targets with the tree's insertion pass on it.
On the routed top of run 53, checked in groups, sign-off passes lock, size,
design, bench, coverage, mutants, goals, equivalence, gate-level simulation,
rtl, structure (with the unread input bits listed), crossings (with the
crossings listed by the final netlist's names), placement, grid, power,
corners, parasitics, sdc, constrained and exceptions; the project's layout
targets pass on it.

Open, each listed in signoff/pending with its figure:

- the tile's routing: the register file's read and evict multiplexers gather
  in the middle of its strip, with about 44 signal pins per um² of their own
  area; the router left 215 markers and 44 shorts there after ten rounds (run
  68; run 52, with the shallower tree, left 124 and 39); placement padding
  did not lower the pin density, and a taller region left the lanes too full
  to legalise the clock stage's hold buffers (runs 44 and 45)
- the tile's timing with no routed repair: setup -101.4 ps, the evict_data
  outputs -57.7 ps against their budget, hold -14.3 ps on run 68, and 962
  slew misses in the register file; the routed repair stage stopped in its
  global or detailed routing when tried on run 52 (runs 66 and 67, run record
  "Tile: routed repair on run 52") and is off
- the tile's TT clock-pin slew, up to 70.4 ps against 60 ps on 13 pins of the
  register file (run 68)
- the top's database carries the tile abstract of the tile's placement stage,
  which blocks M1 to M5 from 1.057 to 106.403 um of the tile's height, while
  the routed tile uses 0.031 to 106.619 um: 14 of run 53's signal wire
  segments run within 20 nm of a tile's metal in those bands (scratch checks
  on the DEF and the tile's GDS, run record "Top: fourth pass"), and the
  macros check finds the two abstracts different, and lvs finds two of those
  wires shorted to tile metal; the flow now builds the top's frame on the
  routed tile's abstract (run 69, routed, not yet checked by sign-off)
- the top's timing on run 53: setup -116.1 ps at SS, on the scan inputs into
  the far tiles in func (102 endpoints), hold -19.0 ps at FF (294 endpoints,
  a tile output into the right spine) and -7.7 ps at TT, and slew on 58 pins
  at SS; the right arm's scan ports now leave on the bottom edge (run 56's
  clock stage: -71.9 ps against run 53's -154.7 ps), and on run 68's tile
  the clock stage reads -14.4 ps (run 69); on run 69's last global routes
  setup reads -203.3 ps and hold -36.6 ps, since each global route from the
  start undoes part of the repair timed on the routes before it, and the top
  has no routed repair stage; its final stage reads -255.7 ps and hold -14.8
  ps (run record "Top: sixth pass")
- the top's routing on run 53: 79 rule markers and 7 shorts after four router
  rounds (run 42 left 38 and 4), with no routed repair or ECO stage yet
- the top's IR drop, 2.33% on VDD and 2.05% on VSS at a hub SRAM on run 53
  against 2% (3.67% and 2.82% on run 42, on the same grid); the memories'
  own drop, which sets that figure, fell from 2.32% to 0.99% with the M5
  straps that the flow now puts over them (a scratch analysis of run 53's
  floorplan with the memories' power alone), and sign-off's drop scripts
  pointed at run 56's global routes read the memories at 0.99% of VDD and
  0.70% of VSS
- the top's whole sign-off run, which outgrows this machine's memory (a
  `tool:` row, with no own check standing in), and its drc, which takes about
  four hours and has not reached a verdict in any group run; lvs ends when it
  runs alone, with 6 shorts on run 69, none of them into a tile (9 on run 53)
- the top's clocks on run 53: port registers up to 52.6 ps from the mean
  arrival (44.4 ps allowed, 62 of 787 over) and clock-pin slew at TT up to
  88.5 ps on 2 pins
- flat timing of run 53 with the routed tile of run 52 in place fails: func
  setup -195.8 ps at SS (scan inputs into the far tiles, tile outputs into
  the scan outputs) and hold -29.4 ps at FF (the tile output into the right
  spine)
- cell counts above the plan, within the allowed size at both levels
- `make signoff` has not been run end to end; the CI floorplan check holds the
  placed tile only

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
Verilator, Icarus Verilog, Python 3, and OpenROAD-flow-scripts' ASAP7 platform
in `$FLOW_HOME`. `build/` holds every product.

| command | what it does |
|---|---|
| `make check` | the test command: lock, design, benches, mutants and coverage of both levels under `signoff`, the reference model's self-test and case check, the tile through global placement, the floorplan check, and `signoff run --early` at both levels |
| `make place BLOCK=hsr_tile` | the tile through synthesis, floorplan, power grid and placement |
| `make hsr_top-place` | the same for the top, on the tile's views of `TILE_VIEW_STAGE` (build/hsr_tile/views_frame) |
| `make scan scan-shift` | the tile's scan chains and the shift simulation through them |
| `make hsr_top-scan hsr_top-scan-shift` | the top's scan chains and the shift simulation through them |
| `tb/run_bench.sh top all` | the top bench under Verilator, outside `signoff` |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |
| `make final BLOCK=hsr_tile` | the tile through scan, clock tree, global and detailed routing, the routed repair (`make eco`, where the block's repair.tcl turns it on; off for the tile now) and the final stage to GDS |
| `make hsr_tile-views` | the routed tile's LEF and Liberty at SS, TT and FF, each corner in a session of its own, in build/hsr_tile/views |
| `make hsr_top-final` | the top through scan, clock trees, global and detailed routing and the final stage: its floorplan, placement and scan on the tile views of `TILE_VIEW_STAGE` (the routed tile's, 6_final, by default; 3_place serves a trial frame only, since the top keeps the abstract that its floorplan read), its tree and later stages on the routed tile's views |
| `make signoff` | both levels built to GDS, `signoff run` at each level, then the project's own checks (four-state reset, layout and clock targets at both levels, scan shift at both levels, flat timing and the checks' self-test), with a summary that exits non-zero on any miss |
| `make checks-selftest` | each own check on a bad input; passes only if every check fails on it |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels, and the tile's pin order, in build/handoff |

The repository's layout: `rtl/` (Verilog, one module per file), `tb/` (benches
and macro models), `model/` (reference model), `tests/cases/` (generated
cases), `constraints/` (SDC by level), `flow/` (the Tcl flow library and each
block's setup, floorplan, power grid, clock and ECO files), `signoff/`
(sign-off configurations and the pending list), `doc/`, `runs/` (run table,
records and pictures).
