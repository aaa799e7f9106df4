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
87   tile, rev. 7     placement         -31.6     -724      -5.3       n/r       n/a     4,387       `tile_lane_cut`_
88   tile, rev. 7     final, 5 rounds   -15.2     -150      -2.0       0         0       5,211       `tile_lane_cut`_
89   tile, rev. 7     sign-off          -17.4     -441      -18.3      0         0       5,228       `tile_lane_cut`_
90   top              scan              n/r       n/r       n/r        n/a       n/a     n/r         none
91   tile, rev. 7     sign-off          -17.2     -210      -6.1       0         0       5,239       `tile_lane_cut`_
92   top              global route      n/a       n/a       n/a        n/a       n/a     n/a         none
93   tile, rev. 7     sign-off          -12.3     -91       -6.0       0         0       5,232       `tile_port_minimum`_
93   top              global route      -55.9     -7,331    -12.9      n/r       n/a     n/r         `tile_port_minimum`_
94   tile, rev. 7     sign-off, slack   -9.4      -14       -0.6       0         0       5,178       `tile_port_minimum`_
95   tile, rev. 7     routed repair     -3.3      -6        -12.3      n/a       0       5,232       `tile_port_minimum`_
96   tile, rev. 7     routed repair     -9.9      -27       -2.2       n/a       0       5,179       `tile_port_minimum`_
97   tile, rev. 7     sign-off, slack   -17.1     -31       +1.1       n/a       0       5,179       `tile_port_minimum`_
98   tile, rev. 7     sign-off          -0.35     -0.35     +1.0       n/a       0       5,178       `tile_port_minimum`_
99   tile, rev. 7     global route      -88.6     -307      -2.9       0         n/a     5,174       `tile_dont_use`_
100  tile, rev. 7     sign-off          -41.1     -73       -6.2       0         0       5,180       `tile_dont_use`_
100  top              clock tree        -1.3      -1        +1.7       n/a       n/a     n/r         `tile_dont_use`_
101  tile, rev. 7     final             +1.7      0         -6.7       0         0       5,180       `tile_dont_use`_
102  tile, rev. 7     routed repair     n/a       n/a       n/a        n/a       n/a     n/a         `tile_dont_use`_
103  tile, rev. 7     sign-off of 101   +0.46     0         -5.6       0         0       5,180       `tile_dont_use`_
104  tile, rev. 7     final, as 101     +1.7      0         -6.7       0         0       5,180       `tile_dont_use`_
105  tile, rev. 7     global route      -23.3     -88       +2.4       0         n/a     5,164       `tile_dont_use`_
106  tile, rev. 7     sign-off          +0.12     0         +4.6       0         0       5,171       `tile_dont_use`_
107  tile, rev. 7     sign-off          -1.8      -1.8      +3.7       0         0       5,172       `tile_dont_use`_
103  top              routed            -58.8     -778      -6.4       0         96      n/r         `tile_dont_use`_
108  tile, rev. 7     sign-off, pass    +9.1      0         +3.2       0         0       5,173       `tile_dont_use`_
109  tile, rev. 7     sign-off of 108   +9.1      0         +3.2       0         0       5,173       `hsr_top_new_rtl`_
109  top              global route      -41.8     -3,934    -9.4       0         n/a     n/r         `hsr_top_new_rtl`_
109  top              final, repaired   -71.5     -1,307    -4.6       0         127     8,665       `hsr_top_new_rtl`_
110  tile, rev. 7     sign-off          +17.7     0         +1.1       0         0       5,181       `hsr_top_new_rtl`_
111  tile, rev. 7     final, repaired   +4.6      0         +3.2       0         0       5,184       `hsr_top_metal_gaps`_
112  top              global route      -134.1    -6,866    -29.2      0         n/a     n/r         `hsr_top_metal_gaps`_
112  top              routed            -85.0     -2,401    -19.3      0         149     n/r         `hsr_top_metal_gaps`_
112  top              final, repaired   -100.8    -3,092    -15.0      0         0       n/r         `hsr_top_metal_gaps`_
===  ===============  ================  ========  ========  =========  ========  ======  ==========  ========================

runs/signoff.csv holds the main figures of the sign-off runs, written by
``signoff run --record``: the tile's from run 108 (run 109's sign-off of the
same database wrote the same figures), the top's from run 109. Sign-off's record check compares later runs with them.

n/a: not applicable at that stage. n/r: not recorded, the log was overwritten
by the next run.

Runs and their flows
--------------------

Runs up to 41 were made with the flow scripts of commit 2eaa9cf, with the
router's rounds capped as their records say. Run 12 was the flow as it stood
then. ``make ci`` built it in an empty build folder in 10 minutes with 4
threads, and the floorplan check passed on it. Up to run 12 no run had a
clock tree, so hold was not judged, and none had been routed, so there was no
DRC count. Runs 13 to 15 built the clock tree on it and stopped at the
insertion delay check, so they have no figures after the tree and no
database.

Runs 19 to 28 are the top, placed against abstract views of the placed tile.
Runs 21 and 24 stopped in global placement and have no figures. Run 28 was
the top's placement as it stood then. Its overflow is the placer's congestion
estimate, in which the worst 5% of the bins sit at about 1.02 of capacity.

Runs 29 to 32 built the tile's clock tree on the scan database of run 18,
with the clock gates split from run 30 on. Runs 33 to 35 are the top's scan
stage on run 28's database, and run 35 was the stage as it stood then. Runs
36 to 38 built the top's clock trees on run 35, against the tile's views of
run 32. Runs 39 and 40 routed the tile of run 32, and run 40's DRC count is
the router's after two rounds. Run 41 routed the top of run 38 globally.

Run 42 took run 41's global routes through the detailed-routing and final
stages of commit 8546c88, run directly on eight threads, to GDS. Its figures
are the flow's on extracted parasitics and its DRC count is the router's. Its
sign-off runs are in `hsr_top_signoff`_. Run 43 is the tile rebuilt from
synthesis through make with the flow of commit 8546c88, less that commit's
split of routing into two stages, and with each flop named after its
register ("N"). It kept the fixed tile outline, which commit 51e56da then
replaced by one that follows the 52% utilisation. Its figures are on
extracted parasitics of the routed database, and its routed repair was
stopped before it ended.

Runs 44 to 47 are the tile's third pass, each built by make in a build folder
of its own. Runs 44 and 45 stopped in the clock stage's legalisation and run
47 in placement's, and their record gives the figures they reached. Run 46,
with the flow of commit c9a20a4, went to GDS and through a whole sign-off
run. Its figures are the final stage's on extracted parasitics, and its DRC
count is the router's. Run 48 is the top's synthesis, floorplan, placement
and scan on run 44's tile views, and run 50 is the same on run 46's. Run 49
took run 48 through the clock stage and global routing against views of run
46's global-route database, as a trial of the repair order, and has no
routed database. Run 51 took run 50 through the clock stage (-289.4 ps, hold
+0.7 ps) and global routing on run 46's routed views, through make.

Run 52 is run 46's global routes taken through ten router rounds in place of
five, then the final stage and a whole sign-off run through make. Its
routing stage ran in a scratch checkout of commit 46eb2f6 with the last
round set to 9, which commit 942bc9a then made the flow's setting, and its
stamps were renamed to that commit's keys. Run 53 took run 50's scan
database through the clock stage, global and detailed routing and the final
stage on run 52's routed views, through make with the flow of commit
6b78be7. Commit 8522ed9 raised the router's threads from eight to eleven
while its global routing ran, and detailed routing read the eleven. Two of
its stamps were set by hand and its checks ran in groups, as its record
says. Its figures are the flow's on extracted parasitics, and its DRC count
is the router's after four rounds.

Runs 54 and 55 and runs 57 to 65 are trials of the tile's clock tree on run
52's scan database, judged on global routes. Runs 58 and 59 were stopped
once their clock stages had shown what they tried. Run 56 is the top rebuilt
from synthesis through make with the flow of commit dde5b4e, its frame on
run 52's routed views. The first start of its global-routing stage, with the
20 ps hold margin of that commit, was stopped in its hold repair, and the
stage was started again at 5 ps, which commit 8325c46 made the flow's
margin. Global routing is its last finished stage. Runs 66 and 67 are the
tile's routed repair stage tried on run 52's routed database. Their figures
are the repair's on extracted parasitics, before their routing stopped.

Run 68 is the tile rebuilt from synthesis through make in an empty build
folder with the flow of commit 00ec0f6, and its sign-off ran with the
configuration of commit a95f296. Run 69 is the top rebuilt from synthesis
through make on run 68's tile with the same flow, to GDS. The top's whole
sign-off run on run 69 ran with the configuration of commit fa185b0, and
flat timing on the same run folders (`hsr_top_whole_signoff`_). Run 70 is a
trial of the tile's routed repair stage on run 68 in a scratch checkout, not
in the flow.

Commit fa185b0 takes the register file's placement padding off after the
placement stage's legalisation and before its legality check
(flow/lib/3_place.tcl). The padding comes off there because placement does
not repeat exactly from run to run, and one CI run in five stopped there on
a padded cell. It changes the inputs of every stage from the floorplan on, so make
rebuilds both levels from the tile's floorplan after it, as run 75 did for
the tile. Runs 71 and 72 are trials of the tile's placement, each from
synthesis in a scratch checkout of commit fa185b0, not in the flow. Run 71's
timing figures are its global routes' after repair and its DRC count the
router's after ten rounds. Run 72's figures are its clock stage's, since its
global routing overflowed. Run 73 is the top's routed repair stage tried on
run 69's routed database in a scratch checkout of commit fa185b0, with the
changes that commit db2c18a then made to the stage. Its figures are the
stage's own on extracted parasitics of its routed database.

Run 74 is the top's floorplan stage with the grid of commit 9520202, in a
scratch build folder. Run 75 is the tile rebuilt by make from its floorplan
with the flow of commit 9520202 (its synthesis stamp was current), in the
build folder that held runs 68 and 69, and its sign-off ran with the
configuration of commit c2f9150. Runs 76 to 78 are the top's clock stage
tried on run 69's scan database in a scratch build folder, run 77 with the
clock stage of commit 5589139 and run 78 with that of commit c2f9150. Run 79
is the top rebuilt by make from its floorplan on run 75's tile with the flow
of commit c2f9150, stopped in detailed routing. Run 80 is a trial of the
tile's global routing in a scratch checkout. Run 81 is the top's clock stage
of commit 23a59cf tried on run 79's scan database in a scratch build folder,
and run 82 the top rebuilt by make from its clock stage with the flow of
commit 23a59cf. Run 82's build folder was lost with its machine during the
routed repair, so it has no final stage, GDS or sign-off.

Run 83 is ``make signoff`` at commit 7ba3ad0 (the stage inputs of commit
23a59cf) in an empty build folder on a replaced machine. It built the tile to
GDS, and the tile's sign-off was run by hand with the target's command line.
Run 84 is ``make signoff`` at commit 04d9b4b in an empty build folder, with
the same stage inputs and the steps side by side. It rebuilt the tile from
synthesis to GDS in 47 minutes, with no routed repair, and then the top on
that tile in 3.6 hours. The top's routed repair took its setup on extracted
parasitics from -56.3 ps to -23.4 ps (TNS -113.1 ps) and its hold
from -16.8 ps to +6.1 ps. The run was cut off during the top's sign-off (`make_signoff_run`_).

Runs 85 and 86 are ``make signoff`` again in run 84's build folder, at
commits cb64e07 and 626e9bb. Every build stamp was current, so nothing was
rebuilt, and both ran every sign-off step and own check on run 84's
databases. Run 85 took 2 hours 34 minutes. Its top sign-off ended SIGNOFF
FAIL for one reason only: the pending row for IR drop, written for run 69's
2.82% on VSS, still stood with nothing failing under it. Run 86, with that
row removed, gave run 85's figures to the digit and ended both levels
SIGNOFF OPEN (`make_signoff_through`_). Runs 84 to 86 were built on the RTL
of commit 9550d82.

Runs 87 and 88 are the tile's RTL of commit 4546b43 (rev. 7), in which the
lanes and the register file take the fixed sample-to-lane mapping at LANES =
4, built by make in run 84's build folder. Run 87 placed it with the register
file's strip of commit 4546b43 and was stopped in the clock stage. Run 88 is
the tile from its floorplan to GDS with the column of commit d73b102 and no
routed repair (`tile_lane_cut`_). Run 89 is the tile from its floorplan at
commit fcf20c4, with the port budgets per interface and the routed repair,
whose hold margin commit 22e74a8 then set to 5 ps before the repair ran
again on the same routed database; its sign-off ran at commit 22e74a8. Run
90 is the top from its floorplan to its scan stage on run 89's tile, by make
at commit 22e74a8, run for the outline that the smaller tile gives: a 466.56
um box with a 233.28 um notch, the L core 53.7% used (its placement read
-243.3 ps, not looked into, since the tile changed again). Run 91 is the tile
from its floorplan at commit a8d89e3 with the port budgets per group of
ports, and its sign-off at commit 3aef89a. Run 92 is the top from its
floorplan on run 91's tile by make at commit 8af4e35, with the top's clock stage, reset
tree and dont-use changes of that commit. It was in global routing when that
session ended, and its build folder went with the machine, so none of its
figures past the clock stage (-0.1 ps, hold +1.6 ps) were kept.

Run 93 is ``make signoff`` at commit dca229f from an empty build folder, in
one start. Its tile repeats run 91's inputs, and its sign-off ends with slack
open (setup -12.3 ps, hold -6.0 ps, both at the inputs). Runs 94 to 98 are
the tile with a minimum input delay of 20 ps on the pair, fill and reset
inputs (run 94, from its floorplan) and changes to the routed repair, each on
run 94's routed database in a folder of its own: the untouched nets' guides
kept (run 95, on run 93's tile), a 10 ps setup margin with a buffer in front
of each hold-short register pin (run 96), the same with the old guides kept
(run 97), and with the buffers feeding a hold-short pin of little setup room
swapped to RVT instead (run 98) (`tile_port_minimum`_). They ran on commit
dca229f with the changes that commits b7e9312 and 2b692ce then carried.

.. figure:: hsr_tile_final.png
   :width: 50%
   :alt: hsr_tile of run 98 after routing

   The tile of run 98 after routing and the routed repair, with the register
   file's column against the pins on the left edge, the lanes to its right and
   the free rows at the right edge.

The earlier RTL freeze
----------------------

Until commit 4546b43 the RTL was frozen at commit 9550d82, because the first
full pass called for no RTL change. The tile's register paths met at
placement (+7.9 ps on run 46), and after the clock stage's repair its worst
path read -40.2 ps on placement estimates. Its routed misses followed the
register file's congestion and the missing routed repair, and its markers
fell with each router round (124 after ten, run 52). The top's register
paths met after repair at the clock stage (run 38, whose worst input path
read -6.2 ps with the scan ports aside). Its routed misses came from the
stage without repair on run 42, the tile's clock latency and the scan paths
across the arms.

The register file's multiplexers were then taken to follow from its ports as
the specification set them, a read and a write port for each of the four
lanes over 32 entries and one 256-bit port for fill writes and evict reads.
Their pin density was taken as the design's, and what was left looked
physical: more router rounds, the gate copies' clustering, and the split of
the core between the strip and the lanes. Commit 4546b43 narrowed each
lane's selects and forward, and the register file's write select and read
ports, to the eight entries that lane can ever use, which is why the freeze
moved.

At the earlier freeze the outline followed the netlist at the
specification's utilisation. The tile's die was 107.136 x 107.460 um
(11,512.8 um²), and the top's L-shaped die lay in a 518.40 um box with a
259.20 um notch (201,553.9 um²). These are the outlines of runs 84 to 86.

How the open items developed
----------------------------

The register file's read multiplexers gather in one 20 x 20 um window of its
strip, with 444 to 548 signal pins in each 5 um bin there (run 68). On run
84 the router left 159 markers and 47 shorts after ten rounds, all in the
strip and 150 in that window, and lvs finds 23 shorts there (run 75: 249
markers and 61 shorts, 167 in the window). Placement padding (runs 44 and
71, the second with three sites for cells of five pins or more) and a
placement run on to 3% overflow (run 72) left the window's pin density as it
was. Run 71's router still left 165 markers, 101 of them in the window and
60 of them shorts, and run 72 overflowed global routing. A taller region
left the lanes too full for the clock stage's hold buffers (run 45). The
trials are recorded in `tile_mux_spread`_.

The tile has no routed repair. On run 84 its setup at SS misses by 208.4 ps
from u_ctrl/beat[1] into u_ctrl/evict_data[227] (run 75's sign-off
read -82.1 ps), and the evict_data outputs by 23.9 ps against their budget. Hold
misses by 17.3 ps at FF and 7.6 ps at SS on the fill data inputs, and 823
pins are over the slew limit at SS, the worst in the register file. The
routed repair stage stays off for the tile, because routing every wire again
after it nearly doubled the strip's markers on run 70
(`tile_routed_repair`_).

On the top, run 84's routed repair left setup at SS in function mode 25.3 ps
short on 22 endpoints of the store's depth load data, and 17 pins over the
slew limit at SS (worst u_spine_right/pair_issued_out[10]_reg/D at 530 ps).
The router left 54 rule markers and 10 shorts after the repair's second
routing, and no opens. DRC finds 4 of those markers on M4 in 541 of the
die's 2,704 windows, and lvs finds 5 shorts, none into a tile. Clock-pin
slew at TT reaches 123.8 ps on 22 pins, on two leaves behind copies of the
hub's clock gates (the skid record and the dispatcher's bus pair record),
while the port registers now meet their limit. The top's levels check can
pass only once the tile's sign-off does.

Flat timing finds the core reset from u_core_reset_sync into rst_n_reg of
tiles 4 to 7 short by up to 60.3 ps, where the top's sign-off reads
+44.7 ps. One BUFx24 drives the four tiles' reset pins over a long wire, and
the edge reaches u_tile7 with a slew of 552.5 ps. Inside the tile that slew
slows the first buffer to about 115 ps. The tile's Liberty cannot show this,
because its setup on core_rst_n is a single value and it sets no slew limit
on any pin. Inside the tiles flat timing repeats the tile's own setup miss
(-201.7 ps) and finds hold 2.2 ps short on 8 endpoints.

``make signoff`` from an empty build folder takes about 7 hours. In run 84
the tile's build took 47 minutes and the top's 3.6 hours, and in run 85 the
sign-off steps and checks took 2 hours 34 minutes. It has therefore run to
the end only across two starts in one build folder (runs 84 and 85). The CI
floorplan check holds the placed tile only.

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
.. _tile_lane_cut: tile_lane_cut.rst
.. _tile_port_minimum: tile_port_minimum.rst
.. _tile_dont_use: tile_dont_use.rst
.. _hsr_top_new_rtl: hsr_top_new_rtl.rst
.. _hsr_top_metal_gaps: hsr_top_metal_gaps.rst
