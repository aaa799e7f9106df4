# Global routing stage: global route, repair on the global routes, antenna
# check and repair

source flow/lib/session.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/clock_tree.tcl
source flow/$block/route.tcl

set ::clock_tree_built 1
open_stage 4_cts
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route, with each layer's capacity cut by the block's adjustment
# (route_adjustments in its route.tcl). It stops with an error on any overflow
# that its congestion iterations cannot remove.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $block_dir/reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# Repair on the global routes. Setup reads worse here than on placement
# estimates, mostly on long nets that the estimate takes straight. The
# block's route_repair_timing chooses how:
#   0  electrical repair alone, in an incremental global route
#   1  electrical and timing repair in an incremental global route
#   2  electrical and timing repair on the first global routes, then a
#      second global route from the start. At the top, timing repair in the
#      incremental global route stopped with GRT-0228 (an edge usage of
#      65535, run 42).
#   3  as 2, then timing repair again on the second global routes and a
#      third global route from the start. The second route does not keep the
#      routes that the first repair was timed on: at the top it took hold
#      from -23.0 to -69.6 ps (run 51).
if {$route_repair_timing >= 2} {
    repair_design -max_wire_length 150
    repair_timing -setup -skip_pin_swap
    repair_timing -hold -hold_margin $hold_margin
    claim_region_cells
    detailed_placement
    global_route -congestion_report_file $block_dir/reports/5_1_grt_congestion_repair.rpt -verbose
    if {$route_repair_timing == 3} {
        estimate_parasitics -global_routing
        report_stage 5_1_grt_second_route
        repair_design -max_wire_length 150
        repair_timing -setup -skip_pin_swap
        repair_timing -hold -hold_margin $hold_margin
        claim_region_cells
        detailed_placement
        global_route -congestion_report_file $block_dir/reports/5_1_grt_congestion_third.rpt -verbose
    }
} else {
    global_route -start_incremental
    repair_design -max_wire_length 150
    if {$route_repair_timing} {
        repair_timing -setup -skip_pin_swap
        repair_timing -hold -hold_margin $hold_margin
    }
    claim_region_cells
    detailed_placement
    global_route -end_incremental -congestion_report_file $block_dir/reports/5_1_grt_congestion_repair.rpt
}
estimate_parasitics -global_routing
check_legal
report_stage 5_1_grt

# Antennas
if {[check_antennas -report_file $block_dir/reports/5_1_grt_antennas.txt]} {
    repair_antennas -iterations 3
    check_legal
    if {[check_antennas -report_file $block_dir/reports/5_1_grt_antennas.txt]} {
        error "antenna violations remain after repair"
    }
}
save_stage 5_1_grt
