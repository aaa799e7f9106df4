make signoff: run through
=========================

Run 85 is ``make signoff`` at commit cb64e07 in the build folder of run 84,
which the session stop had cut off in the top's sign-off. Every build stamp
was current, so the tile's and the top's builds found nothing to do, and the
target ran both sign-off steps and every own check of the project again on
run 84's databases. It is the first ``make signoff`` that ran every step to
the end.

The target's own log::

    == tile_build started 00:08:17
    == four_state started 00:08:17
    == pair_proof started 00:08:17
    == top_synth started 00:08:17
    == tile_build pass 00:08:18
    == tile_signoff started 00:08:18
    == top_synth pass 00:08:18
    == top_build started 00:08:18
    == four_state pass 00:08:19
    == top_build pass 00:08:26
    == top_signoff started 00:08:26
    == top_layout started 00:08:26
    == pair_proof pass 00:08:43
    == top_clocks started 00:08:43
    == top_layout pass 00:10:31
    == top_scan_shift started 00:10:31
    == top_scan_shift pass 00:11:14
    == tile_signoff miss 00:20:13
    == tile_layout started 00:20:13
    == tile_clocks started 00:20:13
    == tile_layout pass 00:20:17
    == scan_shift started 00:20:18
    == tile_clocks pass 00:20:46
    == scan_shift pass 00:20:50
    == top_clocks pass 00:24:19
    == top_signoff miss 01:49:16
    == flat_timing started 01:49:16
    == flat_timing miss 02:16:13
    == checks_selftest started 02:16:13
    == checks_selftest pass 02:42:21
    PASS  tile_build, top_synth, top_build, four_state, pair_proof, tile_layout,
          top_layout, tile_clocks, top_clocks, scan_shift, top_scan_shift, checks_selftest
    MISS  tile_signoff   SIGNOFF OPEN hsr_tile (not signed off): 21 passed; open: routing,
                         lvs, slack, clocks, electrical
    MISS  top_signoff    SIGNOFF FAIL hsr_top (not signed off): 21 passed; failed: ir; open:
                         routing, drc, lvs, slack, clocks, electrical, levels
    MISS  flat_timing    func SS: setup slack -201.7 ps at SS in func, 2742 endpoints failing
    signoff: 12 passed, 3 missed

The run took 2 hours 34 minutes: the top's sign-off 101 minutes, flat
timing 27 and the checks' self-test 26, each of its eight checks failing on
its bad input as it must. The pair_proof step (mutant_proof from the
commit of this record) ran the pair hold proof of commit cb64e07; the self-test step, which started after commit 0b4faf5,
ran all four mutant proofs' self-tests, since make reads the proof rules
afresh for each step.

Tile
----

The tile's sign-off gives run 84's verdict again, item for item: SIGNOFF
OPEN with 21 checks passing, and routing (159 markers, 47 shorts), lvs (23
shorts), slack (setup -208.4 ps at SS, hold -17.3 ps at FF), clocks (73.6 ps
of clock-pin slew at TT on 20 pins) and electrical (823 slew pins at SS)
open, each under its pending row (run record "make signoff: steps side by
side").

Top
---

The top's sign-off, in the tool's words (failing items shortened)::

    PASS  lock, size, design, structure, bench, coverage, equiv, gatesim, placement,
          rtl, mutants, crossings, grid, power, macros, parasitics, corners,
          exceptions, constrained, sdc, goals
    OPEN  lvs          6 of 7 items passed, 2392 s
            fail shorts: 5 shorts: VDD to drain_data[54] to net26731 to scan_enable_0_86, ...
    FAIL  ir           2 of 3 items passed, 3620 s
            fail pending/*: nothing fails under the pending row hsr_top:ir: remove the row
    OPEN  electrical   7 of 13 items passed, 3805 s
            fail slew/func/SS: 17 pins over; worst u_spine_right/pair_issued_out[10]_reg/D 0.5301 ns
    OPEN  slack        35 of 36 items passed, 3806 s
            fail setup/func/SS: -0.025253 ns (at least 0), depth_ld_data[74] to
                 u_store/port_depths[58]_reg/D; 22 of 23437 endpoints miss, by 0.1987 ns in all
    OPEN  drc          3 of 5 items passed, 4126 s
            fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (71.72, 2.42) in hsr_top, (71.82, 2.42)
            fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (464.32, 26.22), ...
            note: the deck ran on 541 of the die's 2704 windows; --seed draws others
    OPEN  clocks       14 of 16 items passed, 4530 s
            fail slew/func/TT: 123.81 ps (at most 60), u_hub/u_prim_in.skid_record[147]_reg/CLK;
                 22 of 8978 pins over   (shift the same)
    OPEN  routing      4 of 14 items passed, 6036 s
            fail rules/Lef58EolKeepOut/M2: 24, Metal_Spacing/M3: 9, Lef58SpacingEndOfLine/M2: 5,
                 Short/M3: 5, Short/M2: 4, Metal_Spacing/M2: 3, Metal_Spacing/M1: 2,
                 Lef58EolKeepOut/M3: 1, Short/M4: 1
            fail shorts: 10 shorts: u_apb/_177_ to u_apb/_263_ on M2 at 28.050 207.513 um, ...
    OPEN  levels       0 of 1 items passed, 0 s
            fail hsr_tile: build/signoff/hsr_tile/report.json says OPEN
    SIGNOFF FAIL hsr_top (not signed off): 21 passed; failed: ir; open: routing, drc, lvs,
            slack, clocks, electrical, levels

The run is FAIL rather than OPEN for one reason: the static IR drop now
passes on both nets, and the pending row that had covered it on run 69 was
still in the list. VDD drops 1.39% (9.71 mV, at the summary memory of the
hub) and VSS 1.04% (7.26 mV, at tile 1), against 2%. The row is gone from
the list at the commit of this record. The grid's M6 and M7 straps and the
straps over the memories' edges (commit 9520202) are the change at both
places, in IR drop and in the drc check: the 2,256 M6 width and 315 V7 enclosure markers of run 69's
via stacks are gone, and the deck finds only four router markers on M4 in
the same 541 windows. The port registers now sit within 28.2 ps of the mean
clock arrival at SS (44.4 ps allowed; run 69: 61.0 ps, 93 of 786 over),
which the clock stage's own branch for late port registers (commits 5589139
and c2f9150) was made for.

The clocks check is still open on clock-pin slew at TT, and it grew from
92.0 ps on 13 pins (run 69) to 123.8 ps on 22. Fourteen pins are in the
hub's skid record, eight of them above 120 ps on one leaf, and eight in
the dispatcher's bus pair record, up to 75.8 ps. Each of these leaves hangs
off a copy of a clock gate (u_prim_in.skid_clk_copy2 and
u_dispatch.record_clk_copy4), and each is a BUFx24 driving 9 or 10 pins
within a box of about 33 x 7 um, so the load alone does not explain the
slew. The cause was not traced further in this run.

======================================  ================  ================
figure (top sign-off)                   run 69            run 84
======================================  ================  ================
setup at SS, function mode              -255.7 ps (246)   -25.3 ps (22)
hold at FF                              -14.8 ps          met
pins over the slew limit at SS          145               17
router rule markers, shorts             70, 11            54, 10
drc markers in 541 windows              2,585             4
shorts in the GDS (lvs)                 6                 5
static IR drop, VSS                     2.82%             1.04%
port registers off the mean, SS         61.0 ps           28.2 ps
clock-pin slew at TT                    92.0 ps (13)      123.8 ps (22)
======================================  ================  ================

Pending rows for the top's routing, drc, clocks and levels now carry these
figures, and the flat timing row the figures below.

Run 86
------

Run 86 is ``make signoff`` again in the same build folder, at commit
626e9bb, where the IR-drop row is gone from the pending list and the other
top rows carry run 85's figures. Nothing was rebuilt. Both sign-off steps
gave run 85's figures to the digit, and the top's verdict is now OPEN::

    == top_signoff started 02:43:00
    == top_signoff miss 04:33:04
    SIGNOFF OPEN hsr_tile (not signed off): 21 passed; open: routing, lvs, slack, clocks,
            electrical
    SIGNOFF OPEN hsr_top (not signed off): 22 passed; open: routing, drc, lvs, slack,
            clocks, electrical, levels

Every item that fails at either level falls under a pending row, and no
row stands without a failing item under it. The top's sign-off took 110
minutes here against 101 in run 85, with ``make handoff``, a CI run and an
sta session beside it for part of the time.

Its flat timing gave run 85's summary to the digit, and the run ended::

    == mutant_proof pass 02:49:07
    == flat_timing miss 05:00:17
    == checks_selftest pass 05:27:24
    signoff: 12 passed, 3 missed

The three misses are the two sign-off steps and flat timing, each on the
pending list. The mutant_proof step ran all four mutant proofs here, in
6 minutes beside the tile's sign-off.

Flat timing
-----------

Flat timing ran on the sign-off runs' final netlists and parasitics, the
top with its eight tiles in place (446,463 cells), in four sessions of
about seven minutes each. Its summary::

    mode   corner check     WNS ps     TNS ps  failing  worst ps  into a tile        out of a tile
    func   SS     setup     -201.7   -99331.2     2742    -201.7  -60.3 (u_tile7)    -3.9 (u_tile3)
    func   FF     hold        -2.2      -17.1        8      -2.2  23.7 (u_tile0)     19.6 (u_tile6)
    shift  SS     setup        0.0        0.0        0    1389.6  4916.2 (u_tile7)   5462.8 (u_tile3)
    shift  FF     hold        -2.2      -17.1        8      -2.2  23.7 (u_tile0)     19.6 (u_tile6)

      u_tile4  into     -18.9  u_core_reset_sync.stage2_reg/QN -> u_tile4/rst_n_reg/D
      u_tile5  into     -48.6  u_core_reset_sync.stage2_reg/QN -> u_tile5/rst_n_reg/D
      u_tile6  into     -15.3  u_core_reset_sync.stage2_reg/QN -> u_tile6/rst_n_reg/D
      u_tile7  into     -60.3  u_core_reset_sync.stage2_reg/QN -> u_tile7/rst_n_reg/D
      u_tile3  out       -3.9  u_tile3/u_setup/s2_mt[1]_reg/QN -> scan_out[6]

The worst setup paths are the tiles' own, u_ctrl/beat[1] into
u_ctrl/evict_data[227] in every tile at -201.6 to -201.7 ps, the path that
the tile's sign-off finds at -208.4 ps. The worst hold paths are inside the
tiles too (u_setup's s3_edge[106] into lane 2's r_depth[18], -2.2 ps).
The tile's sign-off names only its worst hold path, a fill data input at
-17.3 ps against the input budget, so whether its 201 failing endpoints
include these was not read.

Across the boundary, the core reset from the top's synchroniser into the
first flop of tiles 4 to 7 (the right arm) misses setup by up to 60.3 ps.
The top's sign-off, which times each tile by its Liberty, finds +44.7 ps on
the same path. The same path in the top's own view, read afterwards in an
sta session on the sign-off run's netlist, SPEF and constraints at SS::

    4   58.9   21.3   66.9  944.9 v wire34529/Y (BUFx24_ASAP7_75t_R)
               552.5  183.7 1128.6 v u_tile7/core_rst_n (hsr_tile)
    ...
                       55.3 1173.3   library setup time
                              44.7   slack (MET)

and in flat timing::

    4   58.9   21.3   94.3  944.9 v wire34529/Y (BUFx24_ASAP7_75t_R)
    1    1.0   33.3  298.5 1243.4 v u_tile7/hold3993/Y (BUFx2_ASAP7_75t_R)

One BUFx24 drives the reset pins of all four tiles of the right arm over a
long wire, and the edge reaches u_tile7's pin with a slew of 552.5 ps.
Inside the tile that slew slows the first buffer, a hold buffer, to about
115 ps. The tile's Liberty cannot show this, because its setup on
core_rst_n is a single value (-55.3 ps fall, -59.0 ps rise at SS) that does
not depend on the input slew. The Liberty also sets no max_transition on
any pin. The top's repair left this net as it is, and the sign-off's
electrical check does not count the pin (its worst pin reads 530 ps,
against the 320 ps limit); whether the missing limit is why was not
tried. The scalar setup is a fault of the tile's views as the flow writes
them, and flat timing is the check that found it. A limit on the tiles'
input slew, in their Liberty or in the top's constraints, is the next
thing to try at the top's repair; it is not in the flow yet. Every boundary meets hold, by 19.6 ps at
least. Run 69's flat timing read setup -255.7 ps on the top's own store
write-data paths and hold -14.8 ps on the hub's scan paths. Here the
tiles' paths set both figures. The check's reports list only the worst
paths, so whether the 22 store endpoints that the top's sign-off finds at
-25.3 ps also miss in flat timing was not read from this run.

Hand-off views
--------------

``make handoff`` then ran on the same build folder, with nothing to
rebuild. It wrote the top's LEF and its Liberty at SS, TT and FF from the
final database, one corner a session of about 80 s, and gathered both
levels' views (the top's Liberty has 910 pins, 423 setup and 433 clock-to-
output arcs at SS)::

    hsr_tile.gds   hsr_tile.lef   hsr_tile.sdc   hsr_tile.spef   hsr_tile.v
    hsr_tile_SS.lib   hsr_tile_TT.lib   hsr_tile_FF.lib   hsr_tile_pin_order.txt
    hsr_top.gds    hsr_top.lef    hsr_top.sdc    hsr_top.spef    hsr_top.v
    hsr_top_SS.lib    hsr_top_TT.lib    hsr_top_FF.lib

These views carry every miss above, and the top's Liberty was not read
back or checked against the top's own timing.
