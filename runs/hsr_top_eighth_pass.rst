Top: eighth pass, the tiles' reset on a net of its own
======================================================

Run 82 rebuilds the top through make (``make hsr_top-final``) from its
clock stage, on run 75's tile, with the flow of commit 23a59cf: run 79's
flow (run record "Top: seventh pass, the new grid and clock stage") with
the tiles' core_rst_n pins on a net of their own in the clock stage (run
record "Top clock stage: port registers and memory clock pins", run 81).
Its floorplan, placement and scan databases are run 79's, whose stamps were
current.

Stages so far
-------------

Each stage's summary line, from its log::

    tile resets from _11_ on core_reset_n
    clock core_clk at SS: insertion 573.2 ps from the port loads (port 8.6 ps), spread 388.5 ps over 8995 sinks
    summary stage 4_cts wns_ps -13.0 tns_ps -34.3 setup_slack_ps -13.0 hold_slack_ps -4.7 cells 56285
    summary stage 5_1_grt_before_repair wns_ps -241.7 tns_ps -40889.6 setup_slack_ps -241.7 hold_slack_ps -39.4 cells 56285
    summary stage 5_1_grt_second_route wns_ps -71.9 tns_ps -5040.1 setup_slack_ps -71.9 hold_slack_ps -31.2 cells 58393
    summary stage 5_1_grt wns_ps -76.1 tns_ps -786.5 setup_slack_ps -76.1 hold_slack_ps -2.9 cells 59313

The clock stage repeats run 81's figures exactly, and its port branches
landed as run 79's did (each branch's port registers within 10 ps of the
mean of the top's registers). At the last global routes:

============  ==========  ==========  ==========
figure        run 69      run 79      run 82
============  ==========  ==========  ==========
WNS           -203.3 ps   -77.5 ps    -76.1 ps
TNS           -16,358 ps  -2,291 ps   -786.5 ps
hold          -36.6 ps    -26.5 ps    -2.9 ps
============  ==========  ==========  ==========

The worst paths are now depth_ld_data[38] into u_store/port_depths[30]
(-76.1 ps), the core reset synchroniser into u_apb_core/pair_sums[9]
(-75.5 ps) and u_spine_right/fill_req_out[0] into u_store/fill_grant[4]
(-75.4 ps); the tiles' reset paths no longer lead. The stage's hold repair
put in 115 and 35 buffers (the clock stage's: 6,270). Global routing
overflowed nowhere; M6 and M7 carried 8.16% and 2.34% of their resource.
The clock stage took 14 minutes and global routing 55.

Detailed routing and the routed repair
--------------------------------------

Detailed routing ended after 68 minutes with 93 markers and 1,301,747 um
of wire, at a peak of 27.9 GB. The routed repair stage then read, on
extracted parasitics, -44.6 ps of setup (TNS -305.7 ps) and -6.9 ps of
hold; its design repair buffered 12 slew violations with 10 buffers, its
setup repair worked on 27 endpoints (20 cells resized) and its hold repair
on 2,799 endpoints with 505 hold buffers, after which it had removed
62,393 wires in all (15,706 nets touched) and was routing them again.

The machine that held run 82's build folder was replaced during that
stage, and its build folder and logs went with it. The figures above were
read off the logs while the run was going and cannot be read again; run 82
has no final stage, GDS or sign-off. Its stages are rebuilt from an empty
build folder by ``make signoff`` (run 83).
