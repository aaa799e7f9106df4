# Routing stage: global route, antenna check and repair, detailed route

source flow/lib/session.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/clock_tree.tcl

set ::clock_tree_built 1
open_stage 4_cts
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route. It stops with an error on any overflow that its congestion
# iterations cannot remove.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $block_dir/reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# Repair on the global routes. Setup reads worse here than on placement
# estimates, mostly on long nets that the estimate takes straight.
global_route -start_incremental
repair_design -max_wire_length 150
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
claim_region_cells
detailed_placement
global_route -end_incremental -congestion_report_file $block_dir/reports/5_1_grt_congestion_repair.rpt
estimate_parasitics -global_routing
check_legal
report_stage 5_1_grt
save_stage 5_1_grt

# Antennas
if {[check_antennas -report_file $block_dir/reports/5_1_grt_antennas.txt]} {
    repair_antennas -iterations 3
    check_legal
    if {[check_antennas -report_file $block_dir/reports/5_1_grt_antennas.txt]} {
        error "antenna violations remain after repair"
    }
}

# Detailed route
set drc_file $block_dir/reports/5_route_drc.rpt
# The router stops after 20 rounds, each about 25 minutes on the tile at first.
# The markers it leaves are counted below, and sign-off's routing check judges
# them.
detailed_route -output_drc $drc_file -output_maze $block_dir/reports/5_route_maze.log \
    -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1
save_stage 5_route

# Results
set markers 0
if {[file exists $drc_file]} {
    set handle [open $drc_file]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
if {![grt::have_routes]} { error "the design has no global routes" }
set unrouted [llength [lsearch -all -inline -not [lmap net [[ord::get_db_block] getNets] {
    expr {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2}
}] 1]]
puts "detailed route: $markers DRC markers, $unrouted signal nets without wires"
check_antennas -report_file $block_dir/reports/5_route_antennas.txt
report_stage 5_route
if {$unrouted} { error "$unrouted signal nets have no wires" }
