# Clock tree stage: the tree, port budgets against it, timing repair at both
# corners and legal placement

source flow/lib/session.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/clock_tree.tcl

open_stage 3_scan
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Tree
source flow/$block/clock.tcl
odb::dbDoubleProperty_create [ord::get_db_block] clock_insertion_limit $clock_insertion_limit
claim_region_cells
detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree. The SDC measures the mean register arrival
# only once it is told that the tree is built, and propagates the clocks.
set ::clock_tree_built 1
strict read_sdc $sdc_file
check_clock_tree core_clk SS $clock_insertion_limit $block_dir/reports/4_cts_tree.txt

# Timing repair. The gates' copies share their enable nets, which electrical
# repair buffers first. Nets over 150 um get repeaters, because a macro's pin
# has no slew limit of its own, and a scan input once crossed the top to a tile
# at a slew of 1.75 ns.
repair_design -max_wire_length 150
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
claim_region_cells
detailed_placement
optimize_mirroring
global_connect
check_legal
check_supplies
estimate_parasitics -placement
check_constraints
check_clock_tree core_clk SS $clock_insertion_limit $block_dir/reports/4_cts_clock.txt
report_stage 4_cts
save_stage 4_cts
