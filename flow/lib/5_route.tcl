# Detailed routing stage, from the global routing stage's database
#
# It runs in a session of its own: on the tile, a session that ran global and
# detailed routing together saved its database and reported, then exited
# non-zero without a message.

source flow/lib/session.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/clock_tree.tcl
source flow/$block/route.tcl

# A block may pin its own thread count for the router (route_threads in its
# route.tcl); the result repeats only at the same count
if {[info exists route_threads]} { set_thread_count $route_threads }

set ::clock_tree_built 1
open_stage 5_1_grt
set_routing_layers -signal $signal_layers -clock $clock_layers

# Detailed route
set drc_file $block_dir/reports/5_route_drc.rpt
# The router stops after its round numbered route_last_round (the first is
# round 0), each 25 to 50 minutes on the tile or the top at first. The
# markers it leaves are counted below, and sign-off's routing check judges
# them.
detailed_route -output_drc $drc_file -output_maze $block_dir/reports/5_route_maze.log \
    -drc_report_iter_step 1 -droute_end_iter $route_last_round -verbose 1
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
