Top routing: first pass
=======================

The top's routing started from the clock stage of run 38, against the tile's
views of run 32 (its clock stage). Global routing found no overflow and used
12.5% of the capacity of M2 to M7 (M3 22%, M7 2%), with 1,391 mm of wire.

On the global routes the top read -503.7 ps of setup and -291,885 ps in all.
The routing stage's repair on global routes (electrical repair, then setup and
hold repair) stopped in its incremental global route::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (414, 314) usage=65535 limit=3300

The run that went on (run 41) took the stage without timing repair on the
global routes: electrical repair put 2,198 buffers on 1,824 nets, which took
setup to -263.2 ps and -120,822 ps in all, and hold to -18.8 ps.

=================================  ==========  ============  =========
top at SS                          WNS (ps)    TNS (ps)      hold (ps)
=================================  ==========  ============  =========
clock stage, placement RC          -344.4      -10,849       -3.4
global routes, before repair       -503.7      -291,885      -75.2
global routes, electrical repair   -263.2      -120,822      -18.8
=================================  ==========  ============  =========

The cause of the GRT-0228 stop was not looked into. Timing repair on the top's
global routes is open until it is.

The globally routed database of run 41 passes an early sign-off run (taps,
constraints, exceptions and SDC)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 17 s
    PASS  constrained  19 of 19 items passed, 99 s
    PASS  exceptions   3 of 3 items passed, 99 s
    PASS  sdc          21 of 21 items passed, 100 s
    SIGNOFF PARTIAL hsr_top (not signed off): 5 passed; ...

Detailed routing
----------------

A first attempt ran the router on four threads from run 41's database. Its
pin access took 6 minutes and its first round 64 minutes, after which 16,081
violations were left; its second round had not ended when that session ended,
and it left no database.

Run 42 routed the same database again on eight threads, with the router
stopped after its round 3 (``flow/hsr_top/route.tcl``: ``route_last_round
3``), against the routed tile's abstract of run 40, whose obstructions reach
about 1 um nearer the tile's top and bottom edges than those of the clock-stage
abstract that global routing saw. The first round left the same 16,081
violations as on four threads. The router's own lines::

    [INFO DRT-0199]   Number of violations = 16081.
    [INFO DRT-0267] cpu time = 04:26:37, elapsed time = 00:35:59, memory = 21323.73 (MB), peak = 24750.73 (MB)
    [INFO DRT-0199]   Number of violations = 2184.
    [INFO DRT-0267] cpu time = 06:03:19, elapsed time = 00:48:38, memory = 22898.34 (MB), peak = 25355.66 (MB)
    [INFO DRT-0199]   Number of violations = 1489.
    [INFO DRT-0267] cpu time = 02:05:37, elapsed time = 00:18:00, memory = 22457.34 (MB), peak = 25355.66 (MB)
    [INFO DRT-0199]   Number of violations = 39.
    [INFO DRT-0267] cpu time = 01:05:13, elapsed time = 00:10:15, memory = 22457.34 (MB), peak = 25355.66 (MB)
    [INFO DRT-0267] cpu time = 13:40:48, elapsed time = 01:52:54, memory = 22457.34 (MB), peak = 25355.66 (MB)
    detailed route: 39 DRC markers, 0 signal nets without wires
    [INFO ANT-0002] Found 0 net violations.

The final stage then placed filler, wrote the database, DEF and netlist, and
extracted parasitics; the GDS was streamed with the tile's GDS of run 40 and
the memories as outlines (397 MB). On the extracted parasitics the flow's own
timing read::

    summary stage 6_final wns_ps -268.2 tns_ps -53699.3 setup_slack_ps -268.2 hold_slack_ps -26.9 cells 57528 cell_area_um2 107640.6 core_area_um2 262062.1
    clock core_clk at SS: insertion 587.1 ps from the port loads (port 31.4 ps), spread 440.8 ps over 8995 sinks

The project's own checks on run 42's final database::

    layout targets: all 4 passed   (SLVT 5.2% of 57,511 cells; pins on their sides)
    core_clk registers: 8823 pins, 458.2 to 585.3 ps, spread 127.0 ps

The sign-off runs on this database are in the run record "Top sign-off: first runs".
