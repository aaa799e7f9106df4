make signoff: steps side by side
================================

Run 84 is ``make signoff`` at commit 04d9b4b in an empty build folder, on
a machine that had again been replaced, so run 83's build folder was gone.
From that commit the target runs its steps side by side where none reads
what another writes: the top's synthesis and the four-state run beside the
tile's build, the tile's sign-off and its own checks beside the top's
build, and the top's scan shift beside the top's sign-off. The stage inputs
are those of commit 23a59cf, as in run 83. An earlier start of the same run
at commit b91c2de, with the steps one after another, was stopped by hand in
the tile's global routing, 12 minutes in, to take up the new order; the
stamps of the stages it had finished were kept.

The target's own log, up to the top's build::

    == tile_build started 18:12:18
    == top_synth started 18:12:18
    == four_state started 18:12:18
    == top_synth pass 18:12:19
    == four_state pass 18:12:20
    == tile_build pass 18:59:24
    == top_build started 18:59:24
    == tile_signoff started 18:59:24
    == tile_signoff miss 19:07:49
    == tile_layout started 19:07:49
    == scan_shift started 19:07:49
    == tile_clocks started 19:07:49
    == tile_layout pass 19:07:54
    == scan_shift pass 19:08:25
    == tile_clocks pass 19:08:25

The top's synthesis had finished beside the first start, so its step found
nothing to do.

Tile
----

Each stage's summary line, from its log::

    summary stage 3_place wns_ps 0.0 tns_ps 0.0 setup_slack_ps 7.9 hold_slack_ps -5.1 cells 45333
    summary stage 3_scan wns_ps -4.8 tns_ps -14.1 setup_slack_ps -4.8 hold_slack_ps -0.2 cells 45600
    clock core_clk at SS: insertion 174.3 ps from the port loads (port 56.5 ps), spread 47.4 ps over 6600 sinks
    summary stage 4_cts wns_ps -41.7 tns_ps -1110.8 setup_slack_ps -41.7 hold_slack_ps -0.4 cells 47879
    summary stage 5_1_grt_before_repair wns_ps -230.5 tns_ps -33809.4 setup_slack_ps -230.5 hold_slack_ps -13.3 cells 47879
    summary stage 5_1_grt wns_ps -123.1 tns_ps -6229.9 setup_slack_ps -123.1 hold_slack_ps -9.8 cells 48220
    [INFO DRT-0199]   Number of violations = 159.
    clock core_clk at SS: insertion 191.3 ps from the port loads (port 49.7 ps), spread 65.5 ps over 6600 sinks
    summary stage 6_final wns_ps -208.4 tns_ps -16366.3 setup_slack_ps -208.4 hold_slack_ps -16.5 cells 48220

Placement, scan and the clock stage repeat runs 75 and 83. Global routing
does not: after its repair it read -102.7 ps in run 75, -154.3 ps in run 83
and -123.1 ps here, each from a clock stage with the same summary line. To
see whether the stage itself wanders, two copies of it were run at the same
time from run 84's clock-stage database, each in a scratch folder on four
threads. Both repeated run 84's two lines above to the last digit. The
stage is therefore repeatable on one machine, and the spread between runs
75, 83 and 84, each on a different machine, comes from something that the
clock stage's summary does not show. The databases of runs 75 and 83 are
gone, so that was not followed further.

The router took 34 minutes (peak 18.5 GB) and left 159 markers after ten
rounds, all in the register file's strip.

The tile's sign-off step, in the tool's words (failing items shortened)::

    PASS  lock, placement, size, structure, design, grid, equiv, coverage, parasitics,
          corners, bench, crossings, rtl, exceptions, constrained, sdc, power, gatesim,
          ir, drc, mutants
    OPEN  electrical   7 of 13 items passed, 115 s
            fail slew/func/SS: 823 pins over; worst u_sample_regs/_19494_/B 0.6642 ns (at most 0.32)
            fail slew/func/TT: 523 pins over; ...   fail slew/func/FF: 555 pins over; ...
    OPEN  slack        20 of 30 items passed, 116 s
            fail setup/func/SS: -0.2084 ns (at least 0), u_ctrl/beat[1]_reg/QN to
                 u_ctrl/evict_data[227]_reg/D; 436 of 13579 endpoints miss, by 15.98 ns in all
            fail output_setup/func/SS: -0.023928 ns (at least 0), u_ctrl/evict_data[226]_reg/QN to
                 evict_data[226]; 50 of 280 endpoints miss
            fail setup/func/TT: -0.035277 ns, fill_data[221] to u_ctrl/fill_beat_data[221]_reg/D; 5 miss
            fail setup/func/FF: -0.013266 ns, fill_data[221] to u_ctrl/fill_beat_data[221]_reg/D; 2 miss
            fail hold/func/FF: -0.017295 ns (at least 0), fill_data[12] to u_ctrl/fill_beat_data[12]_reg/D;
                 201 of 13579 endpoints miss
            fail hold/func/TT: -0.01184 ns, 23 miss   fail hold/func/SS: -0.00758 ns, 6 miss
            (shift the same for hold)
    OPEN  lvs          6 of 7 items passed, 159 s
            fail shorts: 23 shorts: VDD to u_sample_regs/_02214_ to u_sample_regs/_02360_, ...
    OPEN  clocks       8 of 10 items passed, 302 s
            fail slew/func/TT: 73.622 ps (at most 60), u_sample_regs/g_entry[16].value[13]_reg/CLK;
                 20 of 6600 pins over
    PASS  drc          3 of 3 items passed, 457 s
            note: the deck ran on 36 of the die's 121 windows; --seed draws others
    OPEN  routing      4 of 18 items passed, 466 s
            fail rules/Lef58EolKeepOut/M2: 54, Short/M2: 40, Lef58SpacingEndOfLine/M2: 14,
                 Metal_Spacing/M3: 12, Lef58EolKeepOut/M3: 10, Short/M3: 8, Metal_Spacing/M2: 7 and 7 more rules
            fail shorts: 47 shorts: u_sample_regs/_02203_ to u_sample_regs/_02217_ on M2 at 43.857 22.833 um, ...
    PASS  mutants      2 of 2 items passed, 502 s
            note: survivor 101 (control): rtl/hsr_tile_issue.v:133: u_issue.starting stuck at 1 in
                  'issuing && starting', in the logic of u_issue.u_pair_gate.enable
    SIGNOFF OPEN hsr_tile (not signed off): 21 passed; open: routing, lvs, slack, clocks, electrical;
            not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every failing item falls under a pending row, so the run is OPEN and not
FAIL. The worst setup path has moved from the register file (run 83) to the
control block's evict data, and the worst hold path is the fill data input
into its pin register, 17.3 ps short at FF (run 83: 9.3 ps). The tile's
layout, clock and scan-shift checks passed.

==============================  ===========  ===========
figure                          run 83       run 84
==============================  ===========  ===========
setup at SS                     -249.1 ps    -208.4 ps
endpoints missing setup at SS   224          436
hold at FF                      -9.3 ps      -17.3 ps
pins over the slew limit at SS  1,011        823
router markers                  159          159
shorts in the GDS (lvs)         29           23
==============================  ===========  ===========

Top
---

The top's step started at 18:59 on run 84's tile views and ended at
22:33. Each stage's summary line, from its log::

    summary stage 2_floorplan wns_ps -60.6 tns_ps -484.4 setup_slack_ps -60.6 hold_slack_ps -17.3 cells 39986
    summary stage 3_place wns_ps -103.9 tns_ps -523.1 setup_slack_ps -103.9 hold_slack_ps -13.4 cells 45124
    summary stage 3_scan wns_ps -155.7 tns_ps -736.7 setup_slack_ps -155.7 hold_slack_ps -8.7 cells 45675
    clock core_clk at SS: insertion 568.3 ps from the port loads (port 7.8 ps), spread 383.7 ps over 8995 sinks
    summary stage 4_cts wns_ps -6.9 tns_ps -109.2 setup_slack_ps -6.9 hold_slack_ps -1.2 cells 54991
    summary stage 5_1_grt_before_repair wns_ps -254.6 tns_ps -28897.0 setup_slack_ps -254.6 hold_slack_ps -76.9 cells 54991
    summary stage 5_1_grt_second_route wns_ps -95.4 tns_ps -6983.7 setup_slack_ps -95.4 hold_slack_ps -19.7 cells 57050
    summary stage 5_1_grt wns_ps -74.4 tns_ps -7565.2 setup_slack_ps -74.4 hold_slack_ps -12.9 cells 57503
    [INFO DRT-0199]   Number of violations = 49.
    summary stage 5_2_routed wns_ps -56.3 tns_ps -2361.8 setup_slack_ps -56.3 hold_slack_ps -16.8 cells 57503
    summary stage 5_2_eco wns_ps -23.4 tns_ps -113.1 setup_slack_ps -23.4 hold_slack_ps 6.1 cells 60711
    clock core_clk at SS: insertion 571.2 ps from the port loads (port 6.3 ps), spread 398.2 ps over 8995 sinks
    summary stage 6_final wns_ps -23.4 tns_ps -113.1 setup_slack_ps -23.4 hold_slack_ps 6.1 cells 60711

Global routing overflowed nowhere (M6 and M7 at 8.26% and 2.43% of their
resource). The router took 58 minutes over four rounds and left 49
markers, at a peak of 27.1 GB. The routed repair read -56.3 ps of setup and
-16.8 ps of hold on extracted parasitics, buffered 8 slew violations,
resized 30 cells for setup, put in 57 hold buffers, removed 60,566 wires
over 15,541 nets and routed them again in 59 minutes (peak 30.6 GB), with
57 markers left. The final stage reads -23.4 ps of setup (TNS -113.1 ps)
and +6.1 ps of hold, against run 82's -44.6 ps and -6.9 ps after the
same stage, and this is the first top of the current flow with a final
stage and GDS.

======================================  ==============  ==============
figure, from the flow's stage lines      run 82          run 84
======================================  ==============  ==============
setup at the last global routes          -76.1 ps        -74.4 ps
hold at the last global routes           -2.9 ps         -12.9 ps
router markers                           93              49
setup after the routed repair            -44.6 ps        -23.4 ps
hold after the routed repair             -6.9 ps         +6.1 ps
final stage and GDS                      lost            yes
======================================  ==============  ==============

The target's log for the top::

    == top_build pass 22:33:37
    == top_layout started 22:33:37
    == top_clocks started 22:33:37
    == top_scan_shift started 22:33:37
    == top_scan_shift pass 22:34:11
    == top_layout pass 22:35:22
    == top_clocks pass 22:47:29
    == top_signoff started 22:47:29

The top's layout targets pass on the final database (utilisation 53.6%
against 54%, four plain channels of 0.012 um, SLVT 5.6%, pins on their
sides), and the scan shift passes through chains of 4,409, 4,408 and 147
flops and the 16 tile links. The clock targets pass: the top's registers
see the clock from 462.9 to 567.2 ps, the memories' clock pins from 477.5
to 520.4 ps, and the tiles' flops, through the 181.5 ps insertion of the
tile's Liberty, from 450.0 to 515.9 ps. The top's sign-off waited 14
minutes for the clock check, which runs on one core; from the next commit
it no longer waits for it. The top's sign-off step was running at this
commit, and flat timing and the checks' self-test had not started.

Top sign-off so far
-------------------

The verdicts that the top's sign-off step had written 49 minutes in, in the
tool's words (failing items shortened)::

    PASS  lock, size, structure, bench, design, equiv, coverage, gatesim, rtl, mutants,
          grid, placement, crossings, power, parasitics, corners
    OPEN  lvs          6 of 7 items passed, 1179 s
            fail shorts: 5 shorts: VDD to drain_data[54] to net26731 to scan_enable_0_86,
                 scan_enable_0_164 to u_apb/_177_ to u_apb/_263_, u_spine_right/_1226_ to
                 u_spine_right/net25659, u_spine_upper/_1164_ to u_spine_upper/net25999,
                 u_hub/_00895_ to u_hub/_15930_
    OPEN  electrical   7 of 13 items passed, 2868 s
            fail slew/func/SS: 17 pins over; worst u_spine_right/pair_issued_out[10]_reg/D 0.5301 ns
            fail slew/func/TT: 5 pins over   fail slew/func/FF: 28 pins over   (shift the same)
    OPEN  slack        35 of 36 items passed, 2871 s
            fail setup/func/SS: -0.025253 ns (at least 0), depth_ld_data[74] to
                 u_store/port_depths[58]_reg/D; 22 of 23437 endpoints miss, by 0.1987 ns in all

Every hold item passes at every corner and in both modes, and setup misses
only at SS in function mode, by 25.3 ps on 22 endpoints (run 69: -255.7 ps
on 246, with hold misses at FF and TT). The mutation check passes with
survivors 28, 90 and 105, the three that the testbench README explains.
Drc, routing, ir, clocks, levels and the record had not reported.
