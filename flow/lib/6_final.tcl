# Final stage: filler, supplies, and the database, DEF and netlist for
# streaming and sign-off

source flow/lib/session.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/clock_tree.tcl

source flow/$block/repair.tcl

# The routed repair's database where the block has that stage
set ::clock_tree_built 1
open_stage [expr {$routed_repair ? "5_2_eco" : "5_route"}]

# Filler of every flavour, since each row keeps the implant of its cells.
# Decap cells stay out, because placed after routing they can break spacing to
# the wires over them.
set filler_cells {}
foreach vt $kit_vts {
    lappend filler_cells FILLERxp5_ASAP7_75t_$kit_vt_tag($vt) FILLER_ASAP7_75t_$kit_vt_tag($vt)
}
# The dont-use list's weak-cell pattern takes in FILLERxp5, a filler and no
# logic, so the list lets the fillers go before they are placed.
unset_dont_use $filler_cells
filler_placement $filler_cells
global_connect
check_legal
check_supplies

# Products. The database and DEF are written before extraction, which drops
# the router's patches from the wires.
save_stage 6_final
write_def $block_dir/6_final.def
write_verilog -remove_cells [concat $filler_cells $kit_tap_cell] $block_dir/6_final.v

# Timing on extracted parasitics, read once for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $block_dir/6_final.spef
foreach corner {SS FF} { read_spef -corner $corner $block_dir/6_final.spef }
check_clock_tree core_clk SS [clock_insertion_limit] $block_dir/reports/6_final_clock.txt
report_stage 6_final
