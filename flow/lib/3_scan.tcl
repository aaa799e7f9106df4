# Scan stage: scan flops and chains on the placed block, scan enable repair and
# legal placement

source flow/lib/session.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl

open_stage 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set area_before [std_cell_area]
set cells_before [llength [[ord::get_db_block] getInsts]]

# Scan flops and chains, by the block's own plan where it has one, else one
# chain for each scan_in bit
set scan_chains {}
set scan_synchronisers {}
set scan_band 0
set scan_repair_timing 0
if {[file exists flow/$block/scan.tcl]} { source flow/$block/scan.tcl }
set skipped {}
foreach instance $scan_synchronisers { lappend skipped {*}[synchroniser_flops $instance] }
set chains [insert_scan $scan_chains $skipped $scan_band]
write_chains $chains $skipped $block_dir/reports/3_scan_chains.txt
foreach chain $chains {
    lassign $chain bit clock flops
    puts "chain $bit: [llength $flops] flops on $clock"
}
if {[llength $skipped]} { puts "off the chains: [llength $skipped] synchroniser flops" }

# Scan enable and chain repair
#
# The scan enable net now reaches every flop, and repair_design builds its
# buffer tree here because the placement stage only sized it for the clock gates.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# Setup repair, for a block whose scan settings ask for it
if {$scan_repair_timing} {
    repair_timing -setup -skip_pin_swap
    estimate_parasitics -placement
}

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
