Tile: the lane mapping in the RTL and the register file as a column
===================================================================

Runs 84 to 86 left the tile with 159 router markers and 47 shorts, 23 lvs
shorts and -208.4 ps of setup, nearly all of it in one 20 x 20 um window of
the register file's strip, where the read multiplexers packed 444 to 548
signal pins into each 5 um bin. Those multiplexers selected among 32 entries
for each of the four read ports, although at LANES = 4 a lane only ever reads
the eight entries 4w + l. The units are kept as modules for the floorplan, so
synthesis could not see that the low sample bits at a read port are the lane
number.

The RTL now takes that mapping at LANES = 4 (commit 4546b43). Each register
file entry has one write source and compares only the word bits, each read
port selects among its eight entries, and each lane takes its first values and
its forward from its own position alone. LANES = 3 and 5 keep the general
form. The tile's bench, coverage and mutants pass on it (30 of 30 and 19 of 20
mutants caught, survivor 101 as before). The top's bench, coverage and
mutants pass too, with 29 of 30 and 18 of 20 caught and survivors 28, 90 and
105 as before, and the four mutant proofs pass. These ran from a scratch
clone of the same RTL under ``signoff run --only``.

===========================  ===============  ============
synthesis, cells             before (run 84)  run 87
===========================  ===============  ============
``hsr_sample_regs``          13,789           4,037
``hsr_lane``, each           2,296            1,524-1,558
tile                         46,980           34,305
tile, area                   5,670 um²        4,398 um²
===========================  ===============  ============

Run 87: the strip
-----------------

Run 87 is the tile's floorplan and placement of the new netlist through make
at commit 4546b43. The floorplan script sized the core at 52% and kept the
register file's region as a strip along the bottom of the core::

    core 92.448 x 92.340 um for 4398.3 um2 of cells and about 1368 taps, 52.0% used
    register file: 4069 cells and 768 at its ports, 713.7 um2 (809.0 um2 with 1 sites of padding), region 15.12 um high, 16% of the core
    summary stage 3_place wns_ps -31.6 tns_ps -723.7 setup_slack_ps -31.6 hold_slack_ps -5.3 cells 33931

Every failing path was an evict output::

    u_ctrl/evict_data[170]_reg/QN (DFFHQNx1_ASAP7_75t_L)     57.9   57.9
    u_ctrl/_0959_/Y (INVx1_ASAP7_75t_R)           7.3 fF     63.4  121.3
    ...
    evict_data[170] (out)                                          193.4
    slack (VIOLATED)                                               -31.6

The fill and evict pin registers belong to the region, because the placer
keeps other cells out of a region. The strip was 15.12 um high while the fill
and evict pins take 49 um of the left edge, so ``evict_data[170]_reg`` sat at
y = 2.7 um with its pin at y = 39.7 um, and its inverter drove that wire. The
run was stopped in the clock stage.

Run 88: the column
------------------

The region is now a column against the pin edge, from the bottom of the core
to the top of the fill and evict pins, with the lanes on its right (commit
d73b102). This is where the specification's floorplan puts it. Its width gives
it the same density as before. Run 88 is the tile from its floorplan through
make at that commit, with the router pinned to eight threads::

    register file: 4069 cells and 768 at its ports, 713.7 um2 (809.0 um2 with 1 sites of padding), region 25.06 x 55.35 um, 16% of the core
    summary stage 3_place wns_ps -25.5 tns_ps -25.5 setup_slack_ps -25.5 hold_slack_ps -5.1 cells 33887
    summary stage 3_scan wns_ps -80.9 tns_ps -690.9 setup_slack_ps -80.9 hold_slack_ps -0.2 cells 34154
    clock core_clk at SS: insertion 168.1 ps from the port loads (port 53.5 ps), spread 35.7 ps over 6576 sinks
    summary stage 4_cts wns_ps -52.0 tns_ps -632.7 setup_slack_ps -52.0 hold_slack_ps 1.7 cells 36661
    summary stage 5_1_grt wns_ps -14.0 tns_ps -238.4 setup_slack_ps -14.0 hold_slack_ps -5.0 cells 36656
    [INFO DRT-0199]   Number of violations = 56.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    summary stage 6_final wns_ps -15.2 tns_ps -149.8 setup_slack_ps -15.2 hold_slack_ps -2.0 cells 36656

Global routing used 31.6% of the resources with no overflow (235,993 um of
wire). The router reached no marker after five rounds in 19.5 minutes, at a
peak of 12.7 GB, where run 84's router had 28,548 markers after its first
round and 159 after ten. Every failing path after the clock stage and after
global routing is a port path against its 700 ps budget: fill data whose hold
buffers for the FF corner cost it setup at SS, the pair bus into the arrival
gate's enables, and after routing the evict outputs. Every register path
inside the tile meets, the control block's evict path among them (-208.4 ps in
run 84).

==========================  ===============  ===============
figure                      run 84           run 88
==========================  ===============  ===============
core                        104.976 x        92.448 x
                            105.300 um       92.340 um
region                      strip, 31%       column, 16%
setup after routing (SS)    -208.4 ps        -15.2 ps
TNS                         -16,366 ps       -149.8 ps
hold (FF)                   -16.5 ps         -2.0 ps
router markers              159              0
router time                 41 min, 12 thr.  19.5 min, 8 thr.
==========================  ===============  ===============

The figures after routing are the final stage's, on extracted parasitics,
with no routed repair. The tile's sign-off has not run on run 88 yet. The
port budgets are the project's own and are derived again from the top's
measured boundary paths in the specification's Timing budgets section; the
remaining port misses are judged against those.
