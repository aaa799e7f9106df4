# Scan stage: scan flops and chains on the placed block, scan enable repair and
# legal placement

source flow/lib/session.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl

open_stage 3_place
dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set area_before [std_cell_area]
set cells_before [llength [[ord::get_db_block] getInsts]]

# Scan flops and chains, one for each scan_in bit
set chain_count [llength [lsearch -all -glob [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }] {scan_in\[*}]]
set chains [insert_scan $chain_count]
write_chains $chains $block_dir/reports/3_scan_chains.txt
puts "chains: [lmap flops $chains { llength $flops }] flops"

# Scan enable and chain repair
#
# The scan enable net now reaches every flop, and repair_design builds its
# buffer tree here because the placement stage only sized it for the clock gates.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# Legal placement
claim_region_cells
detailed_placement
optimize_mirroring
global_connect
check_legal
check_supplies
estimate_parasitics -placement
check_constraints

puts [format "scan: %+d cells, cell area %.1f to %.1f um2 (%+.1f%%)" \
    [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] $area_before [std_cell_area] \
    [expr {100 * ([std_cell_area] / $area_before - 1)}]]
report_stage 3_scan
write_verilog $block_dir/3_scan.v.part
file rename -force $block_dir/3_scan.v.part $block_dir/3_scan.v
save_stage 3_scan
