Top: whole sign-off run
=======================

Run 69's top (routed in four router rounds, final stage, GDS with run 68's
tile GDS) had been checked only by lvs. This pass ran the whole sign-off
command on it for the first time since the top outgrew the machine on run
42 (run record "Top sign-off: first runs"), with the configuration of this
record's commit, from the repository's root::

    signoff run signoff/hsr_top.toml -j 10 --record

The first attempt ran for 58 minutes and was then stopped by the kernel's
out-of-memory killer at 16.1 GB of resident memory in the sign-off process,
because a scratch trial of the top's routed repair (run 73, run record
"Top: routed repair on run 69") had been
started beside it and its router had grown to 29.8 GB. Its verdict lines
up to then agree with the second attempt's. The second attempt ran alone,
apart from the project's flat timing, which was started once sign-off had
written the top's parasitics; the sign-off process stayed under 17 GB, its
largest tool run (the routing check's tiles) at 13.8 GB.

Verdicts
--------

The second attempt's lines, with the first part of each failing item::

    PASS  lock, size, design, structure, bench, equiv, coverage, gatesim, rtl,
          crossings, mutants, placement, grid, parasitics, corners, power,
          constrained, exceptions, sdc
    N/A   antenna      the kit has no antenna rules
    OPEN  lvs          6 of 7 items passed, 2415 s
            fail shorts: 6 shorts: VDD to net28614 to scan_enable_0_88 to u_spine_right/_0968_, VSS to u_vis/net21901, ...
    OPEN  electrical   7 of 13 items passed, 2598 s
            fail slew/func/SS: 145 pins over; worst clone40370/A 0.6537 ns (at most 0.32), u_store/place21808/A 0.6516 ns
    OPEN  slack        30 of 36 items passed, 2600 s
            fail setup/func/SS: -0.25566 ns (at least 0), u_spine_right/evict_valid_out_reg/QN to
                 u_store/u_sample_ram0.u_macro/wd_in[19]; 246 of 23437 endpoints miss, by 25.37 ns in all
            fail setup/func/TT: -0.071363 ns (at least 0), ...; 71 of 23437 endpoints miss
            fail hold/func/FF: -0.014805 ns (at least 0), u_hub/u_dispatch.bus_pair_record[163]_reg/QN to
                 u_hub/u_dispatch.bus_pair_record[155]_reg/SI; 70 of 23398 endpoints miss
            fail hold/func/TT: -0.006907 ns (at least 0), ...; 8 of 23398 endpoints miss
    OPEN  clocks       11 of 16 items passed, 3306 s
            fail port_skew/func/SS/core_clk: 0.060979 ns (at most 0.04444), u_vis/vis_data[113]_reg/CLK at 0.5246,
                 mean 0.4636; 93 of 786 port registers over
            fail slew/func/TT: 91.968 ps (at most 60), u_hub/u_dispatch.bus_pair_record[160]_reg/CLK; 13 of 8978 pins over
    OPEN  drc          3 of 8 items passed, 3440 s
            fail rule/M4.AUX.3: 4, rule/M4.S.2: 8, rule/V4.S.1-2-3: 2
            fail rule/M6.W.2: 2256 of 'Max. vertical width of M6 : 640nm' at (60.97, 190.58) ...
            fail rule/V7.M7.EN.1: 315 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
            note: the deck ran on 541 of the die's 2704 windows; --seed draws others
    FAIL  macros       19 of 20 items passed, 3980 s
            fail pending/*: nothing fails under the pending row hsr_top:macros: remove the row
    OPEN  ir           1 of 2 items passed, 4416 s
            fail drop/VSS: 2.8207 % (at most 2), 19.7 mV at delaybuf_6_core_clk (192.078, 172.26)

The routing check ended last, and then the verdict line::

    OPEN  routing      4 of 17 items passed, 5403 s
            fail rules/Lef58EolKeepOut/M2: 24, Metal_Spacing/M3: 17, Short/M3: 7, Short/M2: 5,
                 Lef58SpacingEndOfLine/M2: 5, Lef58EolKeepOut/M3: 4, Lef58EolKeepOut/M4: 3 and 5 more
            fail shorts: 11 shorts: scan_enable_0_88 to u_vis/_3852_ on M2 at 55.737 140.823 um, ...
    OPEN  levels       0 of 1 items passed, 0 s
            fail hsr_tile: build/signoff/hsr_tile/report.json says OPEN
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared; nothing fails under the
                       pending row hsr_top:record in signoff 1.6d: remove the row if its fault is mended
    SIGNOFF FAIL hsr_top (not signed off): 20 passed; failed: macros; open: routing, ir, drc, lvs, slack,
                 clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The run took 97 minutes (21:35 to 23:12). Its figures are the top's first row in
runs/signoff.csv, and the ``tool:`` row for the whole run is gone from the
pending list, with the stale macros row.

What the run shows
------------------

- Macros pass: the top's database now carries the routed tile's abstract,
  which sign-off compares with the tile's LEF, so the pending row that run
  53 had left is gone. The run fails only on that stale row.
- Drc reached a verdict at the top for the first time, 57 minutes into the
  run on ten cores. Of its five failing rules, two are the power grid's.
  Every M6.W.2 and V7.M7.EN.1 marker lies within a row of M8 straps, and
  980 of the 2,571 on a core-grid M5 strap of the same net (a scratch script
  on drc/violations.txt). By their places they are the M6 and M7 pads of
  the via stacks from M5 to M8. At the first M6.W.2 marker (60.97, 190.58
  um) the GDS holds an M6 pad 0.054 x 1.536 um and an M7 pad 0.032 x 1.592
  um over a 0.12 um M5 strap, under the 1.6 um M8 strap: the stack's pads
  take the M8 strap's height, where M6 allows 640 nm. Only that one place
  was measured. The other 14 markers are the router's.
- The worst setup paths and the worst slew pins meet on the store's
  write-data nets, at ``clone40370``, a buffer that setup repair cloned on
  the global routes, whose input slews to 654 ps.
- Hold misses are the hub's own scan paths (``bus_pair_record`` SI pins),
  by 14.8 ps at FF. Flat timing (below) finds every path across a tile
  boundary met for hold.
- IR drop on VDD is now within 2%; VSS reads 2.82% by the hub and the
  clock root.

Flat timing
-----------

``make flat-timing`` on the same run folders, with run 68's whole sign-off
run for the tile::

    mode   corner check     WNS ps     TNS ps  failing  worst ps  into a tile        out of a tile        cells    s
    func   SS     setup     -255.7   -47202.1     1084    -255.7  -4.7 (u_tile1)     74.0 (u_tile5)      448298  404
    func   FF     hold       -14.8    -2195.0      454     -14.8  49.7 (u_tile5)     0.6 (u_tile6)       448298  420
    shift  SS     setup        0.0        0.0        0    1408.3  5017.4 (u_tile7)   5554.9 (u_tile3)    448298  377
    shift  FF     hold       -14.8    -2195.0      454     -14.8  49.7 (u_tile5)     0.6 (u_tile6)       448298  404
    flat timing: FAIL

The flat figures equal the top's own: the worst paths are the top's, and
across the tile boundaries only ``scan_in[2]`` into ``u_tile1``'s chain
misses setup, by 4.7 ps. Run 53's flat timing had read -195.8 ps and
-29.4 ps.
