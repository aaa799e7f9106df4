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

# Register file region, a strip along the bottom of the core under the lanes,
# next to the fill and evict pins at the bottom of the spine edge. Its height
# gives it the same density as the rest of the core, or gives its cells with
# the padding that its logic gets in placement the placement density, whichever
# is taller. A region sized for the padded cells at the core's density (36% of
# the core) left the rest of the core 62.5% full after scan, and the clock
# stage's hold buffers found no room there (DPL-0036). The fill and evict port
# registers join it, because the placer keeps other cells out of a region and
# would otherwise push them away from their pins.
set register_file_paths [unit_paths $block_dir/1_synth.units $register_file_module]
if {![llength $register_file_paths]} { error "no instance of $register_file_module in the netlist" }
set register_file [instances_under $register_file_paths]
set swap_ports [port_registers {fill_data* evict_data*}]
set members [lsort -unique [concat $register_file $swap_ports]]
set region_area [instances_area $members]
set region_sites [expr {[info exists region_padding] ? [dict get $region_padding register_file] : 0}]
set padded_region_area [padded_area $members $region_sites]
set region_height [round_up [expr {max($region_area / ($core_width * $used), \
    $padded_region_area / ($core_width * $place_density))}] 0.54]
set region_share [expr {$region_height / $core_height}]
if {$region_share > $register_file_share_max} {
    error [format "the register file needs %.0f%% of the core, more than %.0f%%" \
        [expr {100 * $region_share}] [expr {100 * $register_file_share_max}]]
}
make_region register_file [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $region_height}]] $members
puts [format "register file: %d cells and %d at its ports, %.1f um2 (%.1f um2 with %d sites of padding), region %.2f um high, %.0f%% of the core" \
    [llength $register_file] [llength $swap_ports] $region_area $padded_region_area $region_sites \
    $region_height [expr {100 * $region_share}]]

# Taps
tapcell -distance $kit_tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell
