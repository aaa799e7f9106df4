# Routed repair: timing and electrical repair on the routed database with
# extracted parasitics, then the changed nets routed again
#
# A block runs this stage when its repair.tcl sets routed_repair 1; the final
# stage then starts from its database.

source flow/lib/session.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/clock_tree.tcl
source flow/$block/repair.tcl
source flow/$block/route.tcl
if {!$routed_repair} {
    puts "$block has no routed repair stage; the final stage starts from 5_route"
    exit 0
}

# A block may pin its own thread count for this stage (repair_threads in its
# repair.tcl), since the router's result repeats only at the same count
if {[info exists repair_threads]} { set_thread_count $repair_threads }
set ::clock_tree_built 1
open_stage 5_route
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extracted parasitics, read once for each corner as the final stage does
proc read_extracted {name} {
    global kit_dir block_dir
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $block_dir/$name.spef
    foreach corner {SS FF} { read_spef -corner $corner $block_dir/$name.spef }
}
define_process_corner -ext_model_index 0 X
read_extracted 5_2_routed
report_stage 5_2_routed

# Endpoints that the hold repair leaves short (it stops with RSZ-0064 where
# a buffer on the driver's net would cost another endpoint its setup). The
# buffers that feed such a pin, up to the port or register that starts the
# path, are swapped to their RVT twins, which are slower at both corners and
# cost less setup than a buffer. A pin still short that has the given setup
# room at the slow corner then gets a buffer of its own, placed on its cell,
# since the legaliser otherwise takes it wherever the region leaves room.
# Returns the count of pins mended.
proc mend_hold {limit setup_room buffer_cell} {
    set mended 0
    set index 0
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
        set hold [get_property $pin slack_min]
        if {$hold eq "" || $hold == "INF" || $hold >= $limit} continue
        set name [get_full_name $pin]
        set swapped [swap_feeding_buffers $pin]
        set setup [get_property $pin slack_max]
        set hold_after [get_property $pin slack_min]
        set buffered 0
        if {$hold_after < $limit && $setup ne "" && $setup >= $setup_room} {
            set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name mend_hold_$index \
                -net_name mend_hold_net_$index]
            set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            [sta::sta_to_db_inst $buffer] setLocation {*}[$load getLocation]
            incr index
            set buffered 1
        }
        puts [format "mend hold: %s short by %.1f ps, after swaps %.1f ps, setup room %s ps, swapped %d%s%s" $name \
            [expr {-$hold}] [expr {-$hold_after}] $setup [llength $swapped] \
            [expr {[llength $swapped] ? ": [join $swapped {, }]" : ""}] [expr {$buffered ? ", buffered" : ""}]]
        if {[llength $swapped] || $buffered} { incr mended }
    }
    puts "mend hold: $mended register pins mended"
    return $mended
}

# RVT twins for the buffers that feed a pin, back to the start of its path
proc swap_feeding_buffers {pin} {
    set swapped {}
    set load $pin
    while {1} {
        set drivers [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
        if {[llength $drivers] != 1} break
        set cell [get_cells -of_objects $drivers]
        set master [get_property $cell ref_name]
        if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|SL|R)$} $master -> flavour]} break
        if {$flavour ne "R"} {
            set twin [regsub {_(L|SL)$} $master _R]
            replace_cell [get_full_name $cell] $twin
            lappend swapped "[get_full_name $cell] $master to $twin"
        }
        set load [get_pins -of_objects $cell -filter "direction == input"]
    }
    return $swapped
}

# Cells as routed
set db_block [ord::get_db_block]
set before [dict create]
foreach inst [$db_block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair. The block's repair_global_route says how the changed nets get
# their global routes: in an incremental global route around the repair, or
# ("full") in a global route after it, which on a routed database routes only
# the nets that have no wires, against the tracks that the other wires leave.
# Timing repair in the incremental route stopped with an edge usage of 65535
# (GRT-0228, GRT-0229) in the global routing stage, and on the routed top with
# a net whose stored routes reach 5 of its 6 pins (RSZ-0074).
set incremental [expr {$repair_global_route eq "incremental"}]
if {$repair_global_route ni {incremental full}} { error "repair_global_route must be incremental or full" }
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {$incremental} { global_route -start_incremental }

# The resizer estimates each net that it changes from the global routes or
# from placement, and every other net keeps its extracted parasitics, read
# again over the estimates. With no estimate at all it fell back on
# wire-load models for the nets that it changed (EST-0027), and the kit has
# none.
estimate_parasitics [expr {$incremental ? "-global_routing" : "-placement"}]
foreach corner {SS FF} { read_spef -corner $corner $block_dir/5_2_routed.spef }
report_stage 5_2_repair_start
# A block may ask the electrical repair for a slew margin (repair_slew_margin
# in its repair.tcl, percent), which routing again then spends
if {![info exists repair_slew_margin]} { set repair_slew_margin 0 }
repair_design -max_wire_length 150 -slew_margin $repair_slew_margin
# A block may ask the setup repair for a margin (repair_setup_margin in its
# repair.tcl, ps), which the routes that the router lays after the repair
# then spend
if {![info exists repair_setup_margin]} { set repair_setup_margin 0 }
repair_timing -setup -skip_pin_swap -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin
if {[info exists repair_mend_hold] && $repair_mend_hold} { mend_hold 0 $repair_mend_setup_room $repair_mend_buffer }

claim_region_cells
detailed_placement
global_connect
check_legal

# Wires of every net with a new, resized or moved cell go, and those nets are
# routed again
set dirty [dict create]
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set dirty [$net getName] $net
    }
}
# The block's repair_rewire says which wires the router gets to route:
# "touched", the nets above, or "all", every wire but the supplies', so that
# the block is routed again from new guides. With the touched nets alone,
# the router stopped in its first round on a net that the repair had not
# touched on the tile (checkConnectivity break, run 67), and on the top it
# counted 2.86 million markers at 70% of its first round (run 73, routed in
# a session of its own from the saved database); with every wire, the tile
# routed to its last round (run 70). With every wire, they all go before the
# global route, which then routes the whole block as the global routing stage
# did. Global routes of the touched nets alone against the other nets' wires
# overflowed 323 edges on the tile of run 88 (GRT-0116).
if {![info exists repair_rewire]} { set repair_rewire touched }
if {$repair_rewire ni {touched all guides}} { error "repair_rewire must be touched, all or guides" }
if {$repair_rewire eq "guides" && $incremental} { error "repair_rewire guides needs the full global route" }
# With "guides", every wire goes as with "all", but each net that the repair
# did not touch keeps the guides that it was routed on, put back after the
# global route, so that the router routes it again where it lay.
set kept_guides [dict create]
set rerouted 0
foreach net [$db_block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {$repair_rewire eq "touched" && ![dict exists $dirty [$net getName]]} continue
    if {$repair_rewire eq "guides" && ![dict exists $dirty [$net getName]]} {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested] \
                [$guide isJumper] [$guide isConnectedToTerm]]
        }
        if {[llength $guides]} { dict set kept_guides [$net getName] $guides }
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
    $net clearGuides
}
puts "routed repair: [dict size $dirty] nets touched, $rerouted wires removed ($repair_rewire)"
# The whole tile's global routes after the repair overflowed 9 of its edges
# where the global routing stage had none (run 88, GRT-0116), so the global
# route goes on with what overflow it has, which the router's rounds then
# clear and sign-off's routing check judges.
if {$incremental} {
    global_route -end_incremental
} else {
    global_route -verbose -allow_congestion
}
if {$repair_rewire eq "guides"} {
    dict for {name guides} $kept_guides {
        set net [$db_block findNet $name]
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via_layer box congested jumper on_term
            set made [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] $congested]
            $made setIsJumper $jumper
            $made setIsConnectedToTerm $on_term
        }
    }
    puts "routed repair: [dict size $kept_guides] untouched nets keep their guides"
}
save_stage 5_2_repaired
set drc_file $block_dir/reports/5_2_eco_drc.rpt
detailed_route -output_drc $drc_file -drc_report_iter_step 1 -droute_end_iter $repair_last_round -verbose 1
save_stage 5_2_eco

# Results on the new wires. The markers are counted, and sign-off's routing
# check judges them.
read_extracted 5_2_eco
set markers 0
if {[file exists $drc_file]} {
    set handle [open $drc_file]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "routed repair: $markers DRC markers"
check_antennas -report_file $block_dir/reports/5_2_eco_antennas.txt
report_stage 5_2_eco
