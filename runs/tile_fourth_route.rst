Tile: fourth pass, the deeper clock tree in the flow
====================================================

Run 68 rebuilt the tile from synthesis through GDS with ``make final
BLOCK=hsr_tile`` and the flow of commit 00ec0f6, in an empty build folder on
a new machine of the same kind, and then ran the whole sign-off. That commit
put run 65's tree into the flow (run record "Tile clock tree: where the
routed insertion goes"): ICGx5 gate copies clustered up to 8 within 25 um, a
fanout limit of 6 while the tree is built, and BUFx12f for the root and every
tree buffer. It also pins the router to twelve threads, where run 52 routed
on four. Everything else is run 52's flow, with the routed repair stage off.

Stages
------

Each stage's summary line, from its log::

    clock core_clk at SS: insertion 174.3 ps from the port loads (port 56.5 ps), spread 47.4 ps over 6600 sinks
    summary stage 4_cts wns_ps -41.7 tns_ps -1110.8 hold_slack_ps -0.4 cells 47879
    summary stage 5_1_grt_before_repair wns_ps -240.5 tns_ps -26574.0 hold_slack_ps -18.6 cells 47879
    summary stage 5_1_grt wns_ps -95.6 tns_ps -5507.4 hold_slack_ps -12.6 cells 48323
    detailed route: 215 DRC markers, 0 signal nets without wires
    clock core_clk at SS: insertion 192.8 ps from the port loads (port 50.0 ps), spread 67.7 ps over 6600 sinks
    summary stage 6_final wns_ps -101.4 tns_ps -5264.0 hold_slack_ps -14.3 cells 48323

The clock stage repeats run 65's 174.3 ps. The router's rounds left 26,429,
9,233, 9,195, 2,183, 1,196, 657, 433, 341, 253 and 215 markers (run 52:
26,966, 9,604, 9,877, 2,099, 1,012, 627, 429, 259, 203 and 124) in 49
minutes on twelve threads. The 215 markers are M2 end-of-line keep-out and
other end-of-line rules (145), shorts (46), metal spacing (16) and cut
spacing (8), and every one lies in the register file's strip, x 40 to 80 um
and y 0 to 40 um, as run 52's did. Stage by stage the run took 10 minutes
to the scan database, 8 for the clock stage, 10 for global routing, 49 for
detailed routing and 3 for the final stage and GDS.

The tile's Liberty at SS, written from this database, gives clock tree paths
of 111.2 to 113.8 ps (minimum) and 183.2 to 189.4 ps (maximum), where run
52's gave up to 241.7 ps.

Sign-off
--------

``signoff run signoff/hsr_tile.toml -j 4 --record`` on run 68's final
database and GDS (20 minutes); its verdicts, in the tool's words::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  crossings    2 of 2 items passed, 157 s
    OPEN  lvs          6 of 7 items passed, 220 s
    PASS  equiv        5 of 5 items passed, 320 s
    PASS  power        3 of 3 items passed, 381 s
    PASS  parasitics   3 of 3 items passed, 434 s
    OPEN  electrical   7 of 13 items passed, 434 s
    OPEN  slack        22 of 30 items passed, 434 s
    PASS  corners      11 of 11 items passed, 434 s
    PASS  bench        9 of 9 items passed, 525 s
    PASS  coverage     3 of 3 items passed, 669 s
    PASS  ir           2 of 2 items passed, 712 s
    OPEN  routing      4 of 21 items passed, 883 s
    PASS  exceptions   3 of 3 items passed, 921 s
    PASS  constrained  19 of 19 items passed, 922 s
    OPEN  clocks       8 of 10 items passed, 922 s
    PASS  sdc          20 of 20 items passed, 922 s
    PASS  gatesim      12 of 12 items passed, 934 s
    PASS  rtl          6 of 6 items passed, 1069 s
    OPEN  drc          3 of 4 items passed, 1158 s
    PASS  mutants      2 of 2 items passed, 1218 s
    SIGNOFF OPEN hsr_tile (not signed off): 20 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The open checks' worst items, in the tool's words where quoted:

- slack: ``setup/func/SS: -0.10143 ns (at least 0), u_ctrl/beat[1]_reg/QN to
  u_ctrl/evict_data[78]_reg/D; 176 of 13579 endpoints miss, by 4.647 ns in
  all`` (run 52: -111.1 ps, 381 endpoints); ``output_setup/func/SS:
  -0.057699 ns (at least 0), u_ctrl/evict_data[166]_reg/QN to
  evict_data[166]; 69 of 280 endpoints miss`` (run 52: -1.0 ps); setup at TT
  -31.8 ps and at FF -9.6 ps on ``fill_data[221]``; ``hold/func/FF:
  -0.014305 ns (at least 0), g_lane[3].u_lane/e2_depth[1]_reg/QN to
  u_issue/pair_edge[211]_reg/SI; 105 of 13579 endpoints miss`` (run 52:
  -19.0 ps, 343), and hold at TT -7.4 ps (10 endpoints), the same in shift
- clocks: ``slew/func/TT: 70.352 ps (at most 60),
  u_sample_regs/g_entry[16].value[13]_reg/CLK; 13 of 6600 pins over`` (run
  52: 67 pins), the same in shift; port skew 12.9 ps at SS against 44.4 ps
- electrical: 962 pins over the 320 ps slew limit at SS (worst
  ``u_sample_regs/_23895_/B1`` at 0.7914 ns), 660 at TT and 674 at FF
- routing: 215 rule markers (M2 end-of-line keep-out 81, M2 shorts 28, M4
  end-of-line keep-out 24, M2 end-of-line spacing 21 and 12 more rules) and
  44 shorts, all in the register file's strip; no net open
- lvs: 25 shorts, among them ``VDD to u_sample_regs/_02270_``
- drc: ``rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (44.96,
  22.72)``, with the note ``the deck ran on 36 of the die's 121 windows``
- IR drop 0.339% on VDD and 0.265% on VSS (1% allowed), power 8.98 mW at TT

The own checks on the final database (flow/checks): the layout targets pass
(utilisation 51.7%, register-file region 31% of the core, SLVT 5.4% of 48,323
cells, 821 pins on the left edge in order), and the clock targets pass for the
first time, insertion included.

What changed against run 52
---------------------------

The tree is within its 200 ps budget once routed (192.8 ps in the final
stage, Liberty up to 189.4 ps), the clock-pin slew misses fell from 67 pins
to 13, setup inside the tile improved by 9.7 ps and hold by 4.7 ps. The
router's strip in the register file left 215 markers against 124, and the
output ports ``evict_data`` now miss their budget by up to 57.7 ps, against
1.0 ps before. The flow's own report on the final database (SS, extracted)
reads -54.6 ps on ``evict_data[166]``: the register's clock arrives at 210.3
ps, where the port budget's reference register sits at 210.8 ps, so the
clock is not the cause; the path is 68.7 ps from clock to QN, 77.1 ps
through an INVx1 that drives 9.6 fF of wire to the output buffer (a 152 ps
slew), and 68.8 ps through that buffer, against 161.8 ps left by the 700 ps
output delay and the uncertainty. Timing repair on the global routes did not
size that inverter up; a repair on the routed database would see it. No
routed repair ran; a trial of the
routed repair stage with every wire routed again is recorded in "Tile:
routed repair on run 68" when it ends.
