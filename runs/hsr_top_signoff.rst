Top sign-off: first runs
========================

Every run below judged the top of run 42 (routed in four router rounds, final
stage, GDS with the tile's GDS of run 40) against the tile's views and sign-off
run of run 40.

Whole runs
----------

``signoff run signoff/hsr_top.toml -j 4`` was started twice and never ended:
the kernel's out-of-memory killer stopped the sign-off process both times.

- The first run (with the configuration of commit ca29f0e) ran beside the
  tile's routed repair of run 43 and was stopped after about 50 minutes, with
  the sign-off process at 39.9 GB of resident memory. Its drc windows were
  running.
- The second run (``--record``, with the 34 unread input bits listed) ran
  alone and was stopped after 37 minutes, with the sign-off process at 47.9 GB;
  the machine has 47 GB. The memory log (one line every 10 s) read 25 GB
  at 16:07 and 47.7 GB at 16:28.

Neither run reached its verdict line or wrote runs/signoff.csv. The verdict
lines that both printed before the stop agree. From the second run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 101 s
    PASS  design       14 of 14 items passed, 113 s
    FAIL  structure    7 of 8 items passed, 129 s
    FAIL  equiv        6 of 7 items passed, 170 s
    FAIL  antenna      0 of 1 items passed, 252 s
    PASS  bench        15 of 15 items passed, 406 s
    PASS  coverage     3 of 3 items passed, 448 s
    FAIL  gatesim      22 of 23 items passed, 538 s
    FAIL  placement    4 of 5 items passed, 1390 s
    PASS  mutants      2 of 2 items passed, 1469 s
    FAIL  rtl          7 of 8 items passed, 1978 s

Each of those failures is only the stale pending row that the first pass had
left for the check (``fail pending/*: nothing fails under the pending row
...: remove the row``); antenna notes that the kit has no antenna rules.
Equivalence of the final netlist with the synthesised one, gate-level
simulation of both netlists, the rtl check (3 of 33,705 compare points rest
on random cycles) and placement pass, and structure passes with the unread
inputs listed.

Checks in groups
----------------

The remaining checks then ran with ``--only``, each group into a folder of
its own, so that a check which needs more memory than the machine has stops
only its own group.

``--only crossings`` first failed with 656 crossings that had no
``[[crossing]]`` entry. With the entries of commit 4ee3ee9 (two toggle
synchronisers and ``clear_held``, both reset pins, each domain's synchronised
reset into the other, and the held request and response data as qualified
data) it passes in func and fails only on its stale pending row::

    FAIL  crossings    8 of 9 items passed, 230 s
            fail pending/*: nothing fails under the pending row hsr_top:crossings: remove the row
            note: mode shift only shifts scan chains, and was not searched

``--only crossings,macros,grid,drc,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,power,ir,levels``
(started before the crossing entries, so its crossings item is the unlisted
one above) passed grid but for the pending row::

    FAIL  grid         7 of 8 items passed, 2239 s
            fail pending/*: nothing fails under the pending row hsr_top:grid: remove the row

Its verdicts on timing::

    OPEN  electrical   7 of 13 items passed, 4156 s
            fail slew/func/SS: 81 pins over; worst place24248/Y 0.5201 ns (at most 0.32), place24906/Y 0.4243 ns (at most 0.32)
            fail slew/func/TT: 26 pins over; worst wire35945/A 0.3747 ns (at most 0.32), u_hub/_27377_/A1 0.3649 ns (at most 0.32)
            fail slew/func/FF: 26 pins over; worst wire35945/A 0.3703 ns (at most 0.32), u_hub/_27377_/A1 0.3668 ns (at most 0.32)
            (the same in shift)
    OPEN  slack        31 of 36 items passed, 4157 s
            fail setup/func/SS: -0.2093 ns (at least 0), _15_/QN to u_apb_core/_1358_/D; 783 of 23437 endpoints miss, by 32.5 ns in all
            fail hold/func/TT: -0.014026 ns (at least 0), prim_data[3] to u_hub/_36874_/D; 105 of 23398 endpoints miss, by 0.4849 ns in all
            fail hold/func/FF: -0.026885 ns (at least 0), u_hub/_36686_/QN to u_hub/_38641_/D; 409 of 23398 endpoints miss, by 5.314 ns in all
            (hold the same in shift)
    FAIL  corners      11 of 12 items passed, 4157 s
            fail pending/*: nothing fails under the pending row hsr_top:corners: remove the row
    FAIL  power        4 of 5 items passed, 2867 s
            fail pending/*: nothing fails under the pending row hsr_top:power: remove the row
            note: each hsr_tile counts with the 11.64 mW of its own run
    OPEN  macros       18 of 19 items passed, 3630 s
            fail lef/hsr_tile: 11 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on SLVTN and 6 more

The worst setup path (-209.3 ps) is the synchronised core reset's fan-out
into the APB core, then paths inside the hub (-158.5 ps); the APB request
crossing misses its 888.8 ps bound by 78.4 ps. The flow's own report on the
same database (-268.2 ps) is worse because its SDC leaves ``scan_en`` free, so
that shift paths get hold repair; sign-off holds it at 0 in func. None of
these was repaired after the tree, since timing repair on the top's global
routes stopped with GRT-0228 (run record "Top routing: first pass"). The
macros check finds the top's database made with the tile's clock-stage
abstract, on which the top was globally routed, while its configuration names
the routed tile's LEF.

``--only routing`` ran alone beside the group and ended::

    OPEN  routing      4 of 13 items passed, 3996 s
            fail rules/Lef58EolKeepOut/M2: 24 ... tile_evict_data[684] and tile_evict_valid[2] at 142.884 346.554 um ...
            fail rules/Lef58CutSpacingTable/V3: 1, Lef58SpacingEndOfLine/M2: 4, Metal_Spacing/M2: 1, M3: 3, M6: 1,
                 Short/M2: 2, Short/M3: 2
            fail shorts: 4 shorts: u_store/net23318 to u_store/net23806 on M2 at 60.732 159.147 um, u_spine_right/net25424
                 to u_spine_right/net25452 on M2 at 388.953 135.999 um, VDD to u_vis/_1062_ on M3 at 60.928 131.490 um,
                 VDD to u_store/_01122_ on M3 at 60.928 191.430 um
    figures: wire_length_um=1.2814e+06

Its peak memory stayed under 4 GB in the sign-off process, so the routing
check is not the one that outgrew the machine.

Flat timing
-----------

``make flat-timing`` read the top's final netlist and parasitics from the
killed second whole run (both written before the stop) and the tile's from
its sign-off run of run 40, and timed the 451,104 cells flat, about nine
minutes a mode and corner::

    mode   corner check     WNS ps     TNS ps  failing  worst ps  into a tile        out of a tile        cells    s
    func   SS     setup     -308.9   -96971.0     2564    -308.9  -135.5 (u_tile7)   -210.2 (u_tile7)    451104  552
    func   FF     hold       -43.9   -10200.7     1153     -43.9  25.4 (u_tile0)     23.5 (u_tile2)      451104  568
    shift  SS     setup        0.0        0.0        0    1391.2  5030.8 (u_tile1)   5256.5 (u_tile7)    451104  557
    shift  FF     hold       -43.9   -10200.6     1153     -43.9  25.4 (u_tile0)     23.5 (u_tile2)      451104  564
    flat timing: FAIL

The worst setup and hold paths are the tile's own (its run 40 read -316.9 and
-43.9 ps alone). Across the tile boundary, func setup fails on the scan paths
(``scan_in`` into the tiles' scan inputs, tile outputs into ``scan_out``) of
the right arm's tiles, and hold across every boundary is met by at least 23.5
ps.

Last groups
-----------

The group run's clock and constraint checks ended::

    OPEN  clocks       11 of 16 items passed, 5004 s
            fail port_skew/func/SS/core_clk: 0.058165 ns (at most 0.04444), u_vis/_7681_/CLK at 0.5671, mean 0.5089; 100 of 786 port registers over
            fail slew/func/TT: 78.495 ps (at most 60), u_hub/_36868_/CLK; 5 of 8978 pins over
            (port skew likewise at TT and FF, and the same in shift)
    FAIL  constrained  19 of 20 items passed, 5004 s
            fail pending/*: nothing fails under the pending row hsr_top:constrained: remove the row
    FAIL  sdc          21 of 22 items passed, 5005 s
            fail pending/*: nothing fails under the pending row hsr_top:sdc: remove the row
    FAIL  exceptions   3 of 4 items passed, 5004 s
            fail pending/*: nothing fails under the pending row hsr_top:exceptions: remove the row

``--only lvs`` on its own, started once the routing check had ended, was
stopped by the out-of-memory killer at 22.7 GB of resident memory, with
about 20 GB in use by the group run and a CI check beside it; its memory log
read 16.5 GB and 20.8 GB ten seconds apart. With the whole run's stop at
47.9 GB while lvs ran, lvs is the check that outgrows this machine, and its
pending row is a ``tool:`` row.

The group run's drc (160 of its 541 windows done after about 75 minutes),
parasitics, ir and levels had not ended when this pass closed; their pending
rows say so.

IR drop, parasitics and lvs again
---------------------------------

In a later pass, ``--only ir,parasitics`` ran on run 42's database and GDS
(from a checkout of commit aca7654, whose configuration names run 42's
crossings) with the tile's routing beside it::

    FAIL  parasitics   3 of 4 items passed, 2200 s
            fail pending/*: nothing fails under the pending row hsr_top:parasitics: remove the row
    OPEN  ir           0 of 2 items passed, 3307 s
            fail drop/VDD: 3.673 % (at most 2), 25.7 mV at u_hub/u_summary.u_summary_ram1.u_macro (206.14, 152.16)
            fail drop/VSS: 2.8219 % (at most 2), 19.8 mV at u_hub/u_summary.u_summary_ram1.u_macro (206.14, 152.16)
            note: static, with ideal supplies: VDD over its 47 pin shapes on M9; VSS over its 48 pin shapes on M9

Every loaded net had parasitics at SS, TT and FF, so the parasitics row is
gone. The drop misses the 2% of the top at one of the hub's SRAMs, which
the next pass's grid must serve; the tile alone drops 0.61%.

``--only lvs`` ran once more, beside two tile placement runs that held about
6 GB: its extraction grew to 43.4 GB of resident memory in 21 minutes, and a
memory guard (a shell loop, not committed, that stops the run when less than
4 GB of the machine is free) stopped it with 3 GB left. The ``tool:`` row
stands.
