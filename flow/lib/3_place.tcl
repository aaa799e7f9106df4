# Placement stage: port buffers, timing-driven global placement, electrical
# repair and legal placement

source flow/lib/session.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl

open_stage 2_floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port buffers
buffer_ports -inputs -outputs -buffer_cell $kit_port_buffer

# Global placement, with the padding that a region's logic asks for
pad_region_logic
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_stage 3_1_global
save_stage 3_1_global

# Electrical repair
repair_design
estimate_parasitics -placement

# Setup repair, for a block whose setup asks for it
if {[info exists place_repair_timing] && $place_repair_timing} {
    repair_timing -setup -skip_pin_swap
    estimate_parasitics -placement
}

# Legal placement. The padding served global placement and this
# legalisation only, and comes off before the legality check: a padded cell
# that the legaliser could not give its full room is still legal, and
# check_placement would count it. Placement does not repeat exactly
# from run to run at a fixed thread count (three builds of the tile
# through placement from the same netlist gave three different DEFs), and in one CI run of
# five the legalised tile kept one register-file cell inside its neighbour's
# padding (DPL-0011, u_sample_regs/_21543_), which stopped the stage.
claim_region_cells
detailed_placement
unpad_region_logic
optimize_mirroring
global_connect
check_legal
check_supplies
estimate_parasitics -placement
check_constraints
report_stage 3_place
write_def $block_dir/3_place.def
save_stage 3_place
