# hsr_tile constraints, func and shift modes (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "hsr_tile.sdc: unknown mode $mode" }

# core_clk
if {$mode eq "shift"} {
    create_clock -name core_clk -period 10000 [get_ports core_clk]
} else {
    create_clock -name core_clk -period 888.8 [get_ports core_clk]
}
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable, held in each sign-off mode. The flow names no mode and leaves it
# free, so that its net gets port buffers and repair like any other, and shift
# paths are timed at the functional clock.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
    if {$mode eq "shift"} {
        set_case_analysis 1 [get_ports scan_en]
    } else {
        set_case_analysis 0 [get_ports scan_en]
    }
}

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
#
# Every input is registered at its pin and every output comes from a flop, so
# each budget is the top's side of the path. The figures are the worst of the
# eight tiles on the routed top of run 84, plus 30 ps, rounded up to 10 ps, and
# never below 700 ps, so the tile keeps at most 161.8 ps of the 861.8 ps left
# after uncertainty (Brickyard-HSR specification, section Timing budgets).
# Minimum delays are 0.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Pair bus from the spine and pair status back to it
set pair_inputs [get_ports {pair_valid pair_end pair_accept pair_record[*] pair_tag[*] pair_row[*]
    pair_buffer pair_column[*]}]
set pair_outputs [get_ports {pair_credit pair_issued[*] pair_flushed}]
set_input_delay {*}$outside -max 700 $pair_inputs
set_input_delay {*}$outside -min 0 $pair_inputs
set_output_delay {*}$outside -max 700 $pair_outputs
set_output_delay {*}$outside -min 0 $pair_outputs

# Fill and evict with the sample store, through the spine
set fill_inputs [get_ports {fill_grant fill_valid fill_pair[*] fill_data[*]}]
set swap_outputs [get_ports {fill_req fill_req_fill fill_req_mt[*] fill_req_buffer evict_valid evict_pair[*]
    evict_mt[*] evict_buffer evict_data[*]}]
set_input_delay {*}$outside -max 710 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 700 $swap_outputs
set_output_delay {*}$outside -min 0 $swap_outputs

# Scan chains and reset
#
# These hold the top's own port delays, 40% of the cycle on the scan pins and
# 4 ns on the reset pin in shift, plus the top's buffers and wire to the tile.
# In func the reset comes from the top's synchroniser instead. scan_en only
# switches the flops to their scan inputs, so in func the chain's first flop
# still has its setup check from scan_in and the last flop still drives
# scan_out through a buffer, both against the func figures.
if {$mode eq "shift"} {
    set scan_input_delay 4380
    set scan_output_delay 4360
    set reset_delay 4880
} else {
    set scan_input_delay 730
    set scan_output_delay 710
    set reset_delay 750
}
set_input_delay {*}$outside -max $scan_input_delay [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_output_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $reset_delay [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Scan enable port
#
# It changes only between shift and capture, and it fans out to every clock
# gate and, once scan is in, to every flop, so it gets the whole cycle inside
# the tile.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
