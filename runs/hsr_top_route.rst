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

The router ran on four threads, capped at two rounds as on the tile. Its pin
access took 6 minutes, and its first round 64 minutes, after which 16,081
violations were left::

    [INFO DRT-0199]   Number of violations = 16081.
    [INFO DRT-0267] cpu time = 04:08:44, elapsed time = 01:04:19, memory = 23735.05 (MB), peak = 24816.12 (MB)

The second round had not ended when this pass ended, so the top has no
routed database, GDS or sign-off run yet.
