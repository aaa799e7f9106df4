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

Its timing reports, read before the group's verdicts, give the worst slack of
each mode and corner (ns)::

    func SS setup  -0.0784 (path delay: APB request data into the core, set_max_delay 888.8 ps)
    func SS setup  -0.2093 (core_clk: the synchronised core reset _15_ into u_apb_core)
    func SS hold   +0.0230      func FF hold   +0.0013
    func TT setup  +0.1600      func FF setup  +0.3063
    shift SS setup +5.0590      shift FF setup +5.3858

So the top misses setup at SS by 209.3 ps on the synchronised core reset's
fan-out into the APB core, and by 158.5 ps inside the hub, and meets hold at
every corner. The flow's own report on the same database (-268.2 ps) is worse
because its SDC leaves ``scan_en`` free, so that shift paths get hold repair;
sign-off holds it at 0 in func. These paths were not repaired after the tree,
since timing repair on the top's global routes stopped with GRT-0228 (run
record "Top routing: first pass").

The group's remaining verdicts and the routing and lvs checks are recorded in
the closing lines of this record as far as they ended before this pass closed.
