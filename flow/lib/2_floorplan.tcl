# Floorplan stage: netlist to a floorplan with pins, regions, taps and grid

source flow/lib/session.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl

read_kit
read_verilog $block_dir/1_synth.v
link_design $design
read_constraints
check_constraints
odb::dbDoubleProperty_create [ord::get_db_block] synthesised_cell_area [std_cell_area]

source flow/$block/floorplan.tcl
source flow/$block/pdn.tcl

check_supplies
report_stage 2_floorplan
save_stage 2_floorplan
