Implementation runs
===================

Every run of the flow that decided something is listed here, failed ones too,
with a record of its own where there is one. Timing is at SS (0.63 V, 100 C)
with 5% derates early and late and the 27 ps setup uncertainty, with ideal
clocks until the clock tree is built. Hold is the worst hold slack at FF with
8 ps of uncertainty. WNS is the worst setup slack, positive where the clock is
met. Overflow is the share of routing tiles that global placement's congestion
estimate finds overflowed, and from run 39 on global routing's overflow. Area is the
standard-cell area without taps.

The first runs used a stand-in netlist with the tile's ports while the tile RTL
was written. Its figures describe the flow, not the tile.

===  ===============  ================  ========  ========  =========  ========  ======  ==========  ========================
run  netlist          stage reached     WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC     area (um2)  record
===  ===============  ================  ========  ========  =========  ========  ======  ==========  ========================
1    stand-in, flat   floorplan         -320.9    -35,078   -15.2      n/a       n/a     3,957       `tile_unit_names`_
2    stand-in, units  global placement  -414.4    -48,763   -5.2       0.36%     n/a     4,482       `tile_region_fence`_
3    tile, rev. 1     global placement  -43.2     -1,540    -5.2       n/r       n/a     5,247       `tile_supply_check`_
4    tile, rev. 2     placement         -72.8     -4,029    -5.1       n/r       n/a     5,257       `tile_placement_timing`_
5    tile, rev. 3     synthesis         +39.5     0         n/a        n/a       n/a     5,596       `tile_adder_map`_
6    tile, rev. 3     placement         +17.9     0         -5.1       0.18%     n/a     5,650       `tile_placement_timing`_
7    tile, rev. 4     placement         -15.7     -50       -5.2       0.17%     n/a     5,582       `tile_region_place`_
8    tile, rev. 5     placement         -39.3     -163      -5.2       0.19%     n/a     5,604       `tile_region_place`_
9    tile, rev. 6, A  placement         -1.8      -2.6      -5.2       0.17%     n/a     5,569       `tile_region_place`_
10   tile, rev. 6, B  placement         -49.7     -1,230    -5.1       0.09%     n/a     5,593       `tile_region_place`_
11   tile, rev. 6, C  placement         +0.2      0         -5.2       0.17%     n/a     5,584       `tile_region_place`_
12   tile, rev. 6, C  placement         -1.7      -1.7      -5.3       0.23%     n/a     5,576       `tile_scan_enable`_
13   tile, rev. 6, C  clock tree        n/r       n/r       n/r        n/a       n/a     n/r         `tile_cts_insertion`_
14   tile, rev. 6, C  clock tree        n/r       n/r       n/r        n/a       n/a     n/r         `tile_cts_insertion`_
15   tile, rev. 6, C  clock tree        n/r       n/r       n/r        n/a       n/a     n/r         `tile_cts_insertion`_
16   tile, rev. 6, C  scan              -381.6    -277,681  -0.2       n/a       n/a     6,103       `tile_scan`_
17   tile, rev. 6, C  scan              -111.2    -264      -0.1       n/a       n/a     6,089       `tile_scan`_
18   tile, rev. 6, C  scan              -24.9     -63.8     -0.1       n/a       n/a     6,089       `tile_scan`_
19   top, hub split   synthesis         -142.7    -7,894    n/a        n/a       n/a     5,443       `hsr_top_hub_hierarchy`_
20   top              floorplan         -77.8     -219      -17.3      n/a       n/a     5,329       `hsr_top_hub_hierarchy`_
21   top              floorplan         n/a       n/a       n/a        n/a       n/a     n/a         `hsr_top_spine_regions`_
22   top              placement         -139.2    -16,374   -13.0      n/r       n/a     6,068       `hsr_top_place`_
23   top              placement         +5.5      0         -13.6      n/r       n/a     5,915       `hsr_top_place`_
24   top              floorplan         n/a       n/a       n/a        n/a       n/a     n/a         `hsr_top_place`_
25   top              placement         -3,284.9  -3,433    -13.2      n/r       n/a     5,934       `hsr_top_place`_
26   top              placement         -104.9    -619      -13.4      14.26%    n/a     6,049       `hsr_top_spine_regions`_
27   top              placement         -0.6      -0.8      -13.1      14.73%    n/a     5,898       `hsr_top_spine_regions`_
28   top              placement         -0.8      -1.0      -13.0      13.16%    n/a     5,908       `hsr_top_place`_
29   tile, rev. 6, C  clock tree        -116.9    -1,914    -28.3      n/a       n/a     6,747       `tile_cts_insertion`_
30   tile, rev. 6, C  clock tree        -48.4     -2,031    -12.8      n/a       n/a     6,480       `tile_cts_insertion`_
31   tile, rev. 6, C  clock tree        -44.4     -2,000    -16.2      n/a       n/a     6,548       `tile_cts_insertion`_
32   tile, rev. 6, C  clock tree        -33.5     -1,472    -16.1      n/a       n/a     6,450       `tile_cts_insertion`_
33   top              scan              -115.3    -4,159    -8.6       n/a       n/a     6,642       `hsr_top_scan`_
34   top              scan              -23.5     -1,250    -7.7       n/a       n/a     6,628       `hsr_top_scan`_
35   top              scan              -3.4      -25.8     -7.7       n/a       n/a     6,628       `hsr_top_scan`_
36   top              clock tree        n/r       n/r       n/r        n/a       n/a     n/r         `hsr_top_cts`_
37   top              clock tree        n/r       n/r       n/r        n/a       n/a     n/r         `hsr_top_cts`_
38   top              clock tree        -344.4    -10,849   -3.4       n/a       n/a     7,882       `hsr_top_cts`_
39   tile, rev. 6, C  global route      -287.3    -6,680    -43.5      0         n/a     6,558       `tile_route`_
40   tile, rev. 6, C  final (2 rounds)  -316.9    -13,209   -43.9      0         11,547  6,558       `tile_route`_
41   top              global route      -263.2    -120,822  -18.8      0         n/a     8,391       `hsr_top_route`_
42   top              final (4 rounds)  -268.2    -53,699   -26.9      0         39      8,391       `hsr_top_route`_
43   tile, rev. 6, N  routed, 5 rounds  -125.9    -5,507    -34.5      0         1,768   6,557       `tile_second_route`_
44   tile, rev. 6, N  placement         -2.1      -2.1      -5.2       n/r       n/a     5,589       `tile_third_route`_
45   tile, rev. 6, N  placement         -15.8     -29.8     -5.2       n/r       n/a     5,582       `tile_third_route`_
46   tile, rev. 6, N  final (5 rounds)  -108.7    -9,097    -28.7      0         1,012   6,573       `tile_third_route`_
47   tile, rev. 6, N  global placement  -32.0     -113      -5.1       n/r       n/a     5,606       `tile_third_route`_
48   top              scan              -1.1      -3.2      -8.1       n/a       n/a     6,636       `hsr_top_third_pass`_
49   top              global route      -125.5    -42,860   -30.8      0         n/a     8,803       `hsr_top_third_pass`_
50   top              scan              -2.9      -13.9     -8.6       n/a       n/a     6,607       `hsr_top_third_pass`_
51   top              global route      -436.8    -118,200  -69.6      0         n/a     8,801       `hsr_top_third_pass`_
52   tile, rev. 6, N  final, 10 rounds  -111.1    -9,120    -28.7      0         124     6,573       `tile_third_route`_
53   top              final (4 rounds)  -126.2    -1,995    -19.0      0         87      8,932       `hsr_top_fourth_pass`_
54   tile, rev. 6, N  global route      -106.0    -1,393    -40.2      0         n/a     6,582       `tile_clock_trials`_
55   tile, rev. 6, N  global route      -77.1     -7,946    -55.1      0         n/a     6,570       `tile_clock_trials`_
56   top              global route      -111.4    -7,941    -33.7      0         n/a     9,146       `hsr_top_fifth_pass`_
57   tile, rev. 6, N  global route      -133.3    -8,739    -31.2      0         n/a     6,640       `tile_clock_trials`_
58   tile, rev. 6, N  clock tree        -42.4     -1,590    -14.0      n/a       n/a     6,478       `tile_clock_trials`_
59   tile, rev. 6, N  clock tree        -46.5     -2,285    -4.9       n/a       n/a     7,017       `tile_clock_trials`_
60   tile, rev. 6, N  global route      -133.4    -8,431    -9.7       0         n/a     6,506       `tile_clock_trials`_
61   tile, rev. 6, N  global route      -61.2     -5,250    -24.2      0         n/a     6,574       `tile_clock_trials`_
62   tile, rev. 6, N  global route      -128.5    -3,796    -14.1      0         n/a     6,495       `tile_clock_trials`_
63   tile, rev. 6, N  global route      -81.0     -4,521    -11.9      0         n/a     6,486       `tile_clock_trials`_
64   tile, rev. 6, N  global route      -154.1    -9,854    -9.1       0         n/a     6,464       `tile_clock_trials`_
65   tile, rev. 6, N  global route      -108.4    -3,816    -8.1       0         n/a     6,434       `tile_clock_trials`_
66   tile, rev. 6, N  routed repair     -83.5     n/a       -28.7      n/a       n/a     n/a         `tile_routed_repair`_
67   tile, rev. 6, N  routed repair     -83.5     n/a       -28.7      n/a       n/a     n/a         `tile_routed_repair`_
68   tile, rev. 6, N  final, 10 rounds  -101.4    -5,264    -14.3      0         215     6,460       `tile_fourth_route`_
69   top              final (4 rounds)  -255.7    -25,353   -14.8      0         85      9,023       `hsr_top_sixth_pass`_
70   tile, rev. 6, N  routed repair     -79.3     -3,116    -6.3       n/a       394     6,488       `tile_routed_repair`_
71   tile, rev. 6, N  detailed route    -88.5     -3,238    -6.1       0         165     6,440       `tile_mux_spread`_
72   tile, rev. 6, N  clock tree        -27.6     -1,077    +2.7       n/a       n/a     6,390       `tile_mux_spread`_
73   top              routed repair     -32.5     -182      -5.1       n/a       69      9,046       `hsr_top_routed_repair`_
74   top              floorplan         +2.9      0         -17.3      n/a       n/a     n/r         `hsr_top_grid`_
75   tile, rev. 6, N  final, 10 rounds  -85.2     -4,222    -13.6      0         249     6,444       `tile_fifth_pass`_
76   top              clock tree        -12.3     -76       -3.2       n/a       n/a     n/r         `hsr_top_clock_ports`_
77   top              clock tree        -7.4      -33       -3.2       n/a       n/a     n/r         `hsr_top_clock_ports`_
78   top              clock tree        -3.8      -21       -3.2       n/a       n/a     n/r         `hsr_top_clock_ports`_
79   top              global route      -77.5     -2,291    -26.5      0         n/a     n/r         `hsr_top_seventh_pass`_
80   tile, rev. 6, N  global route      -396.9    -14,898   -3.3       0         n/a     n/r         `tile_mux_spread`_
81   top              clock tree        -13.0     -34       -4.7       n/a       n/a     n/r         `hsr_top_clock_ports`_
82   top              global route      -76.1     -787      -2.9       0         n/a     n/r         `hsr_top_eighth_pass`_
83   tile, rev. 6, N  final, 10 rounds  -249.1    -6,180    -9.3       0         159     6,440       `tile_sixth_pass`_
84   tile, rev. 6, N  final, 10 rounds  -208.4    -16,366   -16.5      0         159     6,452       `make_signoff_run`_
84   top              final, repaired   -23.4     -113      +6.1       0         57      9,010       `make_signoff_run`_
85   tile, rev. 6, N  sign-off of 84    -208.4    -15,980   -17.3      0         159     6,452       `make_signoff_through`_
85   top              sign-off of 84    -25.3     -199      +6.1       0         54      9,010       `make_signoff_through`_
86   tile, rev. 6, N  sign-off of 84    -208.4    -15,980   -17.3      0         159     6,452       `make_signoff_through`_
86   top              sign-off of 84    -25.3     -199      +6.1       0         54      9,010       `make_signoff_through`_
===  ===============  ================  ========  ========  =========  ========  ======  ==========  ========================

runs/signoff.csv holds the main figures of both levels' sign-off runs on
run 84's databases, from run 85 (the top's were run 69's before), written by ``signoff run --record``;
sign-off's record check compares later runs with them.

n/a: not applicable at that stage. n/r: not recorded, the log was overwritten
by the next run.

Run 12 is the flow as it stands. ``make ci`` built it in an empty build
folder in 10 minutes with 4 threads, and the floorplan check passed on it. No run has
a clock tree yet, so hold is not judged, and no run has been routed, so there
is no DRC count.

Runs 13 to 15 built the clock tree on it and stopped at the insertion delay
check, so they have no figures after the tree and no database.

Runs 19 to 28 are the top, placed against abstract views of the placed
tile. Runs 21 and 24 stopped in global placement and have no figures. Run
28 is the top's placement as it stands. Its overflow is the placer's congestion
estimate, in which the worst 5% of the bins sit at about 1.02 of capacity.

Runs 29 to 32 built the tile's clock tree on the scan database of run 18,
with the clock gates split from run 30 on. Runs 33 to 35 are the top's scan
stage on run 28's database, and run 35 is the stage as it stands. Runs 36 to
38 built the top's clock trees on run 35, against the tile's views of run 32.
Runs 39 and 40 routed the tile of run 32. Run 40's DRC count is the router's
after two rounds. Run 41 routed the top of run 38 globally.

Runs 44 to 47 are the tile's third pass, built by make in build folders of
their own: runs 44 and 45 stopped in the clock stage's legalisation and run 47
in placement's (their records give the figures they reached), and run 46 went
to GDS and through a whole sign-off run; its figures are the final stage's on
extracted parasitics, and its DRC count is the router's. Run 48 is the top's
synthesis, floorplan, placement and scan on run 44's tile views; run 50 is the
same on run 46's. Run 49 took run 48 through the clock stage and global
routing against views of run 46's global-route database, as a trial of the
repair order; it has no routed database. Run 51 took run 50 through the
clock stage (-289.4 ps, hold +0.7 ps) and global routing on run 46's routed
views, through make. Run 52 is run 46's global
routes taken through ten router rounds in place of five (the routing stage
ran in a scratch checkout of commit 46eb2f6 with the last round set to 9,
which commit 942bc9a then made the flow's; its stamps were renamed to that
commit's keys), then the final stage and a whole sign-off run through make. Run 53 took run 50's
scan database through the clock stage, global and detailed routing and the
final stage on run 52's routed views, through make (its record gives the
stamps set by hand); its figures are the flow's on extracted parasitics, and
its DRC count is the router's after four rounds. Runs 54 and 55 are trials
of the tile's clock tree on run 52's scan database, judged on global routes. Run 56 is the top
rebuilt from synthesis through make with its frame on run 52's routed views
(global routing is its last finished stage at this commit). Runs 57 to 65 are more trials of the tile's clock tree on the
same database, judged on global routes; runs 58 and 59 were stopped once
their clock stages had shown what they tried. Runs 66 and 67 are the tile's
routed repair stage tried on run 52's routed database; their figures are the
repair's on extracted parasitics, before their routing stopped.

Runs 71 and 72 are trials of the tile's placement, each from synthesis in a
scratch checkout; run 71's timing figures are its global routes' after
repair and its DRC count the router's after ten rounds, and run 72's its clock
stage's, since its global routing overflowed. Run 73 is the top's routed
repair stage tried on run 69's routed database; its figures are the stage's
own on extracted parasitics of its routed database. The top's whole
sign-off run on run 69 is recorded in `hsr_top_whole_signoff`_.

Run 42 routed the top of run 41 in detail and took it through the final stage
to GDS; its figures are the flow's on extracted parasitics, and its DRC count
is the router's; its sign-off runs are in `hsr_top_signoff`_. Run 43 is the tile rebuilt from synthesis with each flop named
after its register ("N"), in its fixed outline, through detailed routing; its
figures are on extracted parasitics of the routed database, and its routed
repair was stopped before it ended.

.. _tile_unit_names: tile_unit_names.rst
.. _tile_region_fence: tile_region_fence.rst
.. _tile_supply_check: tile_supply_check.rst
.. _tile_placement_timing: tile_placement_timing.rst
.. _tile_adder_map: tile_adder_map.rst
.. _tile_region_place: tile_region_place.rst
.. _tile_scan_enable: tile_scan_enable.rst
.. _tile_cts_insertion: tile_cts_insertion.rst
.. _tile_scan: tile_scan.rst
.. _hsr_top_hub_hierarchy: hsr_top_hub_hierarchy.rst
.. _hsr_top_spine_regions: hsr_top_spine_regions.rst
.. _hsr_top_place: hsr_top_place.rst
.. _hsr_top_early_ports: hsr_top_early_ports.rst
.. _hsr_top_scan: hsr_top_scan.rst
.. _hsr_top_cts: hsr_top_cts.rst
.. _tile_route: tile_route.rst
.. _hsr_top_route: hsr_top_route.rst
.. _tile_second_route: tile_second_route.rst
.. _hsr_top_signoff: hsr_top_signoff.rst
.. _tile_third_route: tile_third_route.rst
.. _hsr_top_third_pass: hsr_top_third_pass.rst
.. _tile_clock_trials: tile_clock_trials.rst
.. _hsr_top_fourth_pass: hsr_top_fourth_pass.rst
.. _hsr_top_fifth_pass: hsr_top_fifth_pass.rst
.. _tile_routed_repair: tile_routed_repair.rst
.. _tile_fourth_route: tile_fourth_route.rst
.. _hsr_top_sixth_pass: hsr_top_sixth_pass.rst
.. _tile_mux_spread: tile_mux_spread.rst
.. _hsr_top_whole_signoff: hsr_top_whole_signoff.rst
.. _hsr_top_routed_repair: hsr_top_routed_repair.rst
.. _hsr_top_grid: hsr_top_grid.rst
.. _tile_fifth_pass: tile_fifth_pass.rst
.. _hsr_top_clock_ports: hsr_top_clock_ports.rst
.. _hsr_top_seventh_pass: hsr_top_seventh_pass.rst
.. _hsr_top_eighth_pass: hsr_top_eighth_pass.rst
.. _tile_sixth_pass: tile_sixth_pass.rst
.. _make_signoff_run: make_signoff_run.rst
.. _make_signoff_through: make_signoff_through.rst
