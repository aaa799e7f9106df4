Tile: fifth pass, the flow of commit 9520202
============================================

Run 75 rebuilt the tile from its floorplan through GDS with ``make
hsr_top-final`` (which makes the tile first), on the flow of commit 9520202:
run 68's flow with the register file's placement padding taken off after
legalisation and before the legality check (commit fa185b0). The routed
repair stage is off for the tile, as in run 68.

Stages
------

Each stage's summary line, from its log::

    clock core_clk at SS: insertion 174.3 ps from the port loads (port 56.5 ps), spread 47.4 ps over 6600 sinks
    summary stage 4_cts wns_ps -41.7 tns_ps -1110.8 setup_slack_ps -41.7 hold_slack_ps -0.4 cells 47879
    summary stage 5_1_grt_before_repair wns_ps -237.3 tns_ps -31151.7 setup_slack_ps -237.3 hold_slack_ps -13.8 cells 47879
    summary stage 5_1_grt wns_ps -102.7 tns_ps -3408.1 setup_slack_ps -102.7 hold_slack_ps -6.5 cells 48102
    detailed route: 249 DRC markers, 0 signal nets without wires
    clock core_clk at SS: insertion 191.9 ps from the port loads (port 49.3 ps), spread 65.1 ps over 6600 sinks
    summary stage 6_final wns_ps -85.2 tns_ps -4221.9 setup_slack_ps -85.2 hold_slack_ps -13.6 cells 48102

The clock stage repeats run 68's figures to the tenth of a picosecond and
cell for cell, so the placement came out as run 68's; global routing's
repair ended elsewhere (-102.7 ps and hold -6.5 ps, where run 68 read -95.6
and -12.6). The router's rounds left 25,645, 9,267, 9,205, 2,229, 1,091,
628, 421, 350, 263 and 249 markers (run 68: 215 after ten) in 47 minutes on
twelve threads: 113 M2/M3/M4 end-of-line keep-out, 61 shorts, 35 metal
spacing, 27 end-of-line spacing and 13 cut spacing; 248 of them lie in the
register file's strip (x 40 to 80 um, y 0 to 40 um) and 167 in its hot
window (x 40 to 60 um, y 10 to 30 um), as run 68's did. The stages took 7
minutes to the scan database, 3 for the clock stage, 11 for global routing,
47 for detailed routing and 3 for the final stage and GDS.

Sign-off
--------

``signoff run signoff/hsr_tile.toml -j 6 --record`` on run 75's final
database and GDS (15 minutes, beside the top's floorplan and placement
stages); its verdicts, in the tool's words::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  crossings    2 of 2 items passed, 161 s
    PASS  grid         7 of 7 items passed, 177 s
    PASS  equiv        5 of 5 items passed, 225 s
    PASS  parasitics   3 of 3 items passed, 230 s
    OPEN  electrical   7 of 13 items passed, 231 s
    OPEN  slack        20 of 30 items passed, 232 s
    PASS  corners      11 of 11 items passed, 232 s
    OPEN  lvs          6 of 7 items passed, 240 s
    PASS  bench        9 of 9 items passed, 665 s
    PASS  coverage     3 of 3 items passed, 671 s
    PASS  power        3 of 3 items passed, 683 s
    OPEN  routing      4 of 19 items passed, 738 s
    PASS  rtl          6 of 6 items passed, 754 s
    PASS  exceptions   3 of 3 items passed, 769 s
    OPEN  clocks       8 of 10 items passed, 769 s
    PASS  constrained  19 of 19 items passed, 769 s
    PASS  sdc          20 of 20 items passed, 770 s
    PASS  gatesim      12 of 12 items passed, 791 s
    PASS  ir           2 of 2 items passed, 829 s
    OPEN  drc          3 of 5 items passed, 871 s
    PASS  mutants      2 of 2 items passed, 909 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN hsr_tile (not signed off): 20 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Against run 68 (run record "Tile: fourth pass"), the same six checks are
open:

===========================  ==========================  ==========================
item                         run 68                      run 75
===========================  ==========================  ==========================
setup at SS                  -101.4 ps, 176 endpoints    -82.1 ps, 185 endpoints
output setup at SS           -57.7 ps, 69 of 280         -21.2 ps, 50 of 280
setup at TT / FF             -31.8 / -9.6 ps             -25.0 / -5.4 ps
hold at FF                   -14.3 ps, 105 endpoints     -15.7 ps, 188 endpoints
hold at TT                   -7.4 ps, 10 endpoints       -9.9 ps, 12 endpoints
hold at SS                   met                         -7.4 ps, 4 endpoints
slew pins at SS / TT / FF    962 / 660 / 674             650 / 438 / 468
router markers, shorts       215, 44                     249, 61
drc markers                  1 in 36 of 121 windows      3 in 36 of 121 windows
lvs shorts                   25                          31
clock-pin slew at TT         70.4 ps on 13 pins          77.5 ps on 22 pins
IR drop VDD / VSS            0.34% / 0.27%               0.34% / 0.31%
===========================  ==========================  ==========================

The worst setup path now runs from the fill_data input (fill_data[248] into
u_ctrl/fill_beat_data[248]_reg), the worst hold path at SS and TT from the
pair_record input into the pair buffer, and at FF from fill_data into
u_ctrl; every router marker, short, drc marker and lvs short lies in the
register file's strip, and the clock-pin slew misses are on the register
file's registers (u_sample_regs/g_entry[16].value[13]_reg the worst). The
tile's views that the top's rebuild (run 79) reads come from this database.
