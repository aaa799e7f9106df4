# hsr_top constraints, func and shift modes (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "hsr_top.sdc: unknown mode $mode" }

# Clocks
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 888.8
}
set apb_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Test mode pins, held in each sign-off mode: shift drives scan_en and
# scan_mode high, and func holds both low. The flow names no mode. It holds
# scan_mode as in func but leaves scan_en free, because repair skips a net
# that case analysis holds constant, and scan_en reaches every clock gate and
# tile across the die.
if {$mode eq "shift"} {
    set test_value 1
} else {
    set test_value 0
}
set free_test_pins {}
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
    # scan_en selects the chains' shift path and opens every clock gate
    set_case_analysis $test_value [get_ports scan_en]
} else {
    set free_test_pins [get_ports scan_en]
}
# scan_mode lets the reset pins bypass their synchronisers
set_case_analysis $test_value [get_ports scan_mode]

# The tile issues zero or four tests a cycle, so its pair_issued[1:0] stay low.
# The synthesised tile drives both pins from a tie-low cell through buffers,
# and its Liberty gives them no arcs.
set_case_analysis 0 [get_pins {u_tile*/pair_issued[0] u_tile*/pair_issued[1]}]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they get 10% either way
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# Port budgets. In shift the tester drives and samples every port with 40%
# of the 10 ns cycle, as the APB does in func. The scan pins get the same
# 40% of their own clock in func too. The reset pins get no outside delay in
# func, where their only paths are the bounded ones into the synchronisers.
if {$mode eq "shift"} {
    set prim_delay 4000
    set depth_delay 4000
    set vis_delay 4000
    set reset_delay 4000
} else {
    set prim_delay 311
    set depth_delay 400
    set vis_delay 445
    set reset_delay 0
}
set apb_delay 4000
set core_scan_delay [expr {0.4 * $core_period}]
set apb_scan_delay [expr {0.4 * $apb_period}]

# core_clk ports, against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set prim_inputs [get_ports {prim_valid prim_data[*] prim_load prim_same prim_last}]
set_input_delay {*}$core_outside -max $prim_delay $prim_inputs
set_input_delay {*}$core_outside -min 0 $prim_inputs
set_output_delay {*}$core_outside -max $prim_delay [get_ports prim_ready]
set_output_delay {*}$core_outside -min 0 [get_ports prim_ready]

set depth_inputs [get_ports {depth_ld_valid depth_ld_data[*] depth_st_ready}]
set depth_outputs [get_ports {depth_ld_ready depth_st_valid depth_st_data[*]}]
set_input_delay {*}$core_outside -max $depth_delay $depth_inputs
set_input_delay {*}$core_outside -min 0 $depth_inputs
set_output_delay {*}$core_outside -max $depth_delay $depth_outputs
set_output_delay {*}$core_outside -min 0 $depth_outputs

set vis_outputs [get_ports {vis_valid vis_data[*]}]
set_input_delay {*}$core_outside -max $vis_delay [get_ports vis_ready]
set_input_delay {*}$core_outside -min 0 [get_ports vis_ready]
set_output_delay {*}$core_outside -max $vis_delay $vis_outputs
set_output_delay {*}$core_outside -min 0 $vis_outputs

# Scan chains 0 to 17 shift on core_clk
#
# Chains 0 to 15 are the tiles' own, each from a top pin through buffers to a
# tile's scan_in and from its scan_out back to a top pin. scan_en only selects
# the flops' scan inputs, so in func too the tile's first chain flop is timed
# from scan_in and its last one through scan_out to the top pin, against the
# same 40% of the cycle. The tile's scan budgets add the top's buffers and wire
# to this (Brickyard-HSR specification, section Timing budgets).
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_input_delay {*}$core_outside -max $core_scan_delay $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set_input_delay {*}$core_outside -max $reset_delay [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# A scan enable that the flow leaves free comes straight from the tester
if {[llength $free_test_pins]} {
    set_input_delay {*}$core_outside -max 0 $free_test_pins
    set_input_delay {*}$core_outside -min 0 $free_test_pins
}

# apb_clk ports
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max $apb_delay $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_delay $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan chain 18 shifts on apb_clk
set_input_delay {*}$apb_outside -max $apb_scan_delay [get_ports {scan_in[18]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$apb_outside -max $apb_scan_delay [get_ports {scan_out[18]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[18]}]

set_input_delay {*}$apb_outside -max $reset_delay [get_ports apb_rst_n]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_rst_n]

# Resets
#
# Both reset pins are asynchronous and enter a two-flop synchroniser in their
# own domain. In shift, scan_mode takes the pins past the synchronisers and
# the reset network is timed as an ordinary input.

# Register data pins that a port reaches through buffers and inverters alone,
# which for a reset pin is its synchroniser's first stage
proc first_registers {port_name} {
    set registers {}
    foreach pin [all_registers -data_pins] { dict set registers [get_full_name $pin] 1 }
    set found {}
    set nets [list [get_nets $port_name]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } elseif {[dict exists $registers [get_full_name $pin]]} {
                lappend found $pin
            }
        }
    }
    if {[llength $found] != 1} {
        error "hsr_top.sdc: $port_name reaches [llength $found] registers directly, expected its synchroniser alone"
    }
    return $found
}
set core_reset_stage [first_registers core_rst_n]
set apb_reset_stage [first_registers apb_rst_n]

# core_rst_n may change at any time, and its synchroniser resolves it. The
# wire to the first stage is bounded by one core_clk period, and a hold
# check on it has no meaning.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to $core_reset_stage
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_stage

# apb_rst_n likewise, bounded by one apb_clk period
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_rst_n] -to $apb_reset_stage
set_false_path -hold -from [get_ports apb_rst_n] -to $apb_reset_stage

# Crossings between core_clk and apb_clk
#
# Every crossing is a request or acknowledge level through a two-flop
# synchroniser, and the data that goes with it is held from before the
# request until after the acknowledge. The receiver reads the data at least
# two of its own cycles after the level arrives. Bounding every crossing
# path by the period of the faster clock keeps the data ahead of its level in
# either direction and leaves each synchroniser most of a cycle to resolve.
set crossing_bound [expr {min($core_period, $apb_period)}]

# apb_clk to core_clk: request level, its held fields and the APB reset state
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# core_clk to apb_clk: acknowledge level, held response, clear_held and the core reset state
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
