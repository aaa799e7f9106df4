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

# Pair, fill and evict ports
#
# Every input is registered at its pin and every output comes from a flop, so
# the tile side of a port path is a port buffer, at most one gate and a setup
# time (about 100 ps at SS), or a clock-to-output and a buffer. We keep 160 ps
# of the 861.8 ps left after uncertainty for the tile and give the top the
# rest, 861.8 - 160 = 701.8 ps, rounded down to 700 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} { lappend inputs $port }
}
set_input_delay {*}$outside -max 700 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 700 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Scan enable port
#
# It changes only between shift and capture, and it fans out to every clock
# gate and, once scan is in, to every flop, so it gets the whole cycle inside
# the tile.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
