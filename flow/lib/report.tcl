# Stage reports: timing at SS with hold at FF, area, and a summary for runs/

proc report_stage {stage} {
    global block_dir
    set file $block_dir/reports/${stage}_timing.txt
    utl::redirectFileBegin $file
    report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -corner FF -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
    report_wns -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
    utl::redirectFileEnd

    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set tns [sta::total_negative_slack_cmd max]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cells 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr cells
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set summary [dict create stage $stage \
        wns_ps [format %.1f [expr {min(0.0, [sta::time_sta_ui $setup])}]] \
        tns_ps [format %.1f [sta::time_sta_ui $tns]] \
        setup_slack_ps [format %.1f [sta::time_sta_ui $setup]] \
        hold_slack_ps [format %.1f [sta::time_sta_ui $hold]] \
        cells $cells cell_area_um2 [format %.1f $cell_area] \
        core_area_um2 [format %.1f $core_area]]
    set handle [open $block_dir/reports/${stage}.summary w]
    puts $handle $summary
    close $handle
    puts "summary $summary"
}
