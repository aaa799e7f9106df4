# hsr_tile floorplan: a rectangle with every pin on the spine edge

# Core from the synthesised cell area
set cell_area [std_cell_area]
lassign [size_core $cell_area $core_utilisation $core_aspect 0.432 0.54] core_width core_height taps used
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_tracks
puts [format "core %.3f x %.3f um for %.1f um2 of cells and about %d taps, %.1f%% used" \
    $core_width $core_height $cell_area $taps [expr {100 * $used}]]

# Pins on the spine edge, in data-flow order
set pin_groups [read_pin_order $pin_order_file]
check_pin_order $pin_groups
set pin_step [place_edge_pins $pin_groups $pin_edge $pin_layer]
puts "pins on the $pin_edge edge, $pin_step $pin_layer tracks apart"

# Register file region, a column against the spine edge that runs from the
# bottom of the core to the top of the fill and evict pins, with the lanes to
# its right. The fill and evict port registers join it, because the placer
# keeps other cells out of a region and would otherwise push them away from
# their pins. A strip along the whole bottom of the core held those registers
# up to 40 um below their pins, and the evict outputs then missed their
# budget by 31.6 ps at placement (run 87). The column's width gives it the
# same density as the rest of the core, or gives its cells with the padding
# that its logic gets in placement the placement density, whichever is wider,
# so that the clock stage's hold buffers still find room outside it
# (DPL-0036 in run 43's region).
set register_file_paths [unit_paths $block_dir/1_synth.units $register_file_module]
if {![llength $register_file_paths]} { error "no instance of $register_file_module in the netlist" }
set register_file [instances_under $register_file_paths]
set swap_ports [port_registers {fill_data* evict_data*}]
set members [lsort -unique [concat $register_file $swap_ports]]
set region_area [instances_area $members]
set region_sites [expr {[info exists region_padding] ? [dict get $region_padding register_file] : 0}]
set padded_region_area [padded_area $members $region_sites]

if {$pin_edge ne "left"} { error "the register file's column is drawn for pins on the left edge, not $pin_edge" }
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set swap_pin_top 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match fill_data* [$bterm getName]] && ![string match evict_data* [$bterm getName]]} continue
    set swap_pin_top [expr {max($swap_pin_top, [[$bterm getBBox] yMax] / double($dbu))}]
}
if {$swap_pin_top == 0} { error "no fill or evict data pins on the $pin_edge edge" }
set region_height [round_up [expr {$swap_pin_top - $core_margin}] 0.27]
set region_width [round_up [expr {max($region_area / ($region_height * $used), \
    $padded_region_area / ($region_height * $place_density))}] 0.432]
set region_share [expr {$region_width * $region_height / ($core_width * $core_height)}]
if {$region_share > $register_file_share_max} {
    error [format "the register file needs %.0f%% of the core, more than %.0f%%" \
        [expr {100 * $region_share}] [expr {100 * $register_file_share_max}]]
}
make_region register_file [list $core_margin $core_margin \
    [expr {$core_margin + $region_width}] [expr {$core_margin + $region_height}]] $members
puts [format "register file: %d cells and %d at its ports, %.1f um2 (%.1f um2 with %d sites of padding), region %.2f x %.2f um, %.0f%% of the core" \
    [llength $register_file] [llength $swap_ports] $region_area $padded_region_area $region_sites \
    $region_width $region_height [expr {100 * $region_share}]]

# Taps
tapcell -distance $kit_tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell
