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
# each budget is the top's side of the path, counted from the mean clock
# arrival at the tile's registers. The maximum is the latest of the eight
# tiles on the routed top of run 84 at SS plus 30 ps, rounded up to 10 ps
# (Brickyard-HSR specification, section Tile port budgets).
#
# The minimum on the pair, fill and reset inputs is 20 ps. Each is launched
# by a register of the top (a spine register, or in func the reset
# synchroniser's last stage) or, for the reset in shift, comes from the top's
# pin through its bypass, and reaches the tile through the top's buffers. Flat
# timing of run 84 at FF found the earliest pair and fill data that enter a
# tile through its input buffer directly 46.9 ps after the tile's mean
# register clock. The top's own repair and sign-off hold any pin that comes
# earlier against the hold checks of the tile's Liberty, which this figure
# does not enter, and flat timing checks the boundary. At 0 ps the tile's clock stage put 925 hold buffers
# on those inputs (run 93), which cost the pair record inputs their setup at
# SS. The scan inputs keep 0 ps: a tile's scan_in comes from the previous
# tile's scan_out, and that path was never measured.
set input_min 20
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

proc port_budget {ports min max} {
    global outside
    set found [get_ports $ports]
    if {![llength $found]} { error "no ports match $ports" }
    if {[get_property [lindex $found 0] direction] eq "input"} {
        set_input_delay {*}$outside -max $max $found
        set_input_delay {*}$outside -min $min $found
    } else {
        set_output_delay {*}$outside -max $max $found
        set_output_delay {*}$outside -min $min $found
    }
}

# Pair bus from the spine
port_budget {pair_valid pair_end pair_accept pair_buffer} $input_min 520
port_budget {pair_row[*] pair_column[*] pair_tag[*]} $input_min 580
port_budget {pair_record[*]} $input_min 700

# Pair status back to the spine
port_budget {pair_credit pair_issued[*] pair_flushed} 0 300

# Swap request, fill and evict with the sample store, through the spine
port_budget {fill_req fill_req_fill fill_req_mt[*] fill_req_buffer} 0 300
port_budget {fill_grant} $input_min 470
port_budget {fill_valid fill_pair[*]} $input_min 620
port_budget {fill_data[*]} $input_min 710
port_budget {evict_pair[*] evict_mt[*] evict_buffer} 0 470
port_budget {evict_valid} 0 690
port_budget {evict_data[*]} 0 550

# Scan chains and reset
#
# These hold the top's own port delays, 40% of the cycle on the scan pins and
# 4 ns on the reset pin in shift, plus the top's buffers and wire to the tile.
# In func the reset comes from the top's synchroniser instead. scan_en only
# switches the flops to their scan inputs, so in func the chain's first flop
# still has its setup check from scan_in and the last flop still drives
# scan_out through a buffer, both against the func figures.
if {$mode eq "shift"} {
    port_budget {scan_in[*]} 0 4380
    port_budget {scan_out[*]} 0 4360
    port_budget {core_rst_n} $input_min 4880
} else {
    port_budget {scan_in[*]} 0 730
    port_budget {scan_out[*]} 0 710
    port_budget {core_rst_n} $input_min 750
    # scan_in reaches only the SI pins of its chain's first flops, which take
    # SI only with scan_en high, and scan_en is low in func. Its setup there is
    # no path, and timed against 730 ps it left the hold repair no room for
    # the 5.6 ps that those SI pins lacked at FF (run 103). Hold stays, and
    # shift times both. flow/checks/scan_in_paths.tcl proves the fanout on
    # each database. Before scan insertion scan_in drives nothing, and the
    # exception waits for the chains.
    set scan_in_loads 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match {scan_in*} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            incr scan_in_loads [llength [[$bterm getNet] getITerms]]
        }
    }
    if {$scan_in_loads} {
        set_false_path -setup -from [get_ports {scan_in[*]}]
    }
}

# Scan enable port
#
# It changes only between shift and capture, and it fans out to every clock
# gate and, once scan is in, to every flop, so it gets the whole cycle inside
# the tile.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
