# hsr_top floorplan: an L of three quadrants around the notch for the setup unit
#
# The box is a square of side 2q. Its top-right quadrant is the notch, so the
# core is an L of three quadrants, inset by the core margin m:
#
#     L area = (q - 2m) (3q - 2m)
#
# Utilisation counts standard cells, taps and every macro, tiles included. In
# the current netlist the top has 5,350 um2 of cells (39,348), the
# eight tiles of 105.84 x 106.38 um take 90,075 um2, the six 256x128 SRAMs
# 8,427 um2 and the three register files 749 um2. With up to 19,900 taps of
# 0.029 um2 that is 105,180 um2, and at 54% the L needs 194,800 um2, so
# q = 256.2 um. On the 2.16 um grid q = 257.04 um, the box is 514.08 um and
# the L of 195,993 um2 is 53.7% used. The script repeats this sum on every run.

set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]
set m $core_margin
set grid 2.16
set track 0.048

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc master_area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Macros by kind
set tiles {}
set memories {}
foreach inst [$top getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "hsr_tile"} {
        lappend tiles $inst
    } else {
        lappend memories $inst
    }
}
if {[llength $tiles] != 8} { error "expected eight tiles, found [llength $tiles]" }

proc find_macro {pattern} {
    global tiles memories
    set found [lsearch -all -inline -regexp [lmap inst [concat $tiles $memories] {$inst getName}] $pattern]
    if {[llength $found] != 1} { error "expected one macro matching $pattern, found [llength $found]: $found" }
    return [[ord::get_db_block] findInst [lindex $found 0]]
}

# Size of the box
set cell_area [std_cell_area]
set macro_area 0.0
foreach inst [concat $tiles $memories] {
    set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
}
set tap_area [master_area [[ord::get_db] findMaster $kit_tap_cell]]

set q [round_up [expr {(4 * $m + sqrt(4 * $m * $m + 3 * ($cell_area + $macro_area) / $core_utilisation)) / 3}] $grid]
while 1 {
    set lower_rows [expr {round(($q - 2 * $m) / $kit_row_height)}]
    set upper_rows [expr {round($q / $kit_row_height)}]
    set taps [expr {$lower_rows * (int(ceil((2 * $q - 2 * $m) / (2.0 * $kit_tap_distance))) + 2)
                    + $upper_rows * (int(ceil(($q - 2 * $m) / (2.0 * $kit_tap_distance))) + 2)}]
    set core_area [expr {($q - 2 * $m) * (3 * $q - 2 * $m)}]
    set used [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_area}]
    if {$used <= $core_utilisation} break
    set q [expr {$q + $grid}]
}
set q [snap $q $grid]
set side [expr {2 * $q}]
puts [format "box %.2f um, notch %.2f um, L core %.0f um2 for %.0f um2 of cells, %.0f um2 of macros and about %d taps, %.1f%% used" \
    $side $q $core_area $cell_area $macro_area $taps [expr {100 * $used}]]

# L-shaped die and core
set inner [expr {$q - $m}]
set outer [expr {$side - $m}]
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $side 0 $side $q $q $q $q $side 0 $side] \
    -core_area [list $m $m $outer $m $outer $inner $inner $inner $inner $outer $m $outer]
source $kit_tracks

# Notch: no cells and none of our wires or straps
set notch [list $q $q $side $side]
create_blockage -region $notch
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $top [[ord::get_db_tech] findLayer $layer] \
        {*}[lmap value $notch {expr {round($value * $dbu)}}]
}

# Every macro pin is on M4, so a macro's lower edge goes on the M4 track
# pitch and its pins land on the top's tracks. Memories and the lower tiles
# also keep to the 2.16 um grid, which holds whole rows. The two tiles of a
# column stack a track pitch apart, leaving a channel of under 48 nm that
# holds no row.
proc place_block {inst x y orient} {
    global dbu
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Tiles
#
# Each arm holds two columns of two tiles around a vertical spine. The pins are
# on the tile's left edge, so the left column is mirrored to face the spine.
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set tile_pitch [round_up $tile_height $track]
set tile_channel [expr {$tile_pitch - $tile_height}]
set spine_width [expr {$q - 2 * $m - 2 * $tile_width}]
set spine_stage [expr {$q - $m - 2 * $tile_height - $tile_channel}]
if {$tile_channel > 12} { error "channel between tiles of $tile_channel um" }
if {$tile_channel > 12} { error "channel between tiles of $tile_channel um" }
if {$spine_width < 20 || $spine_stage < 20} {
    error [format "tiles of %.2f x %.2f um leave %.1f um for a spine and %.1f um for its stage" \
        $tile_width $tile_height $spine_width $spine_stage]
}
puts [format "arms: spine %.2f um wide, spine stage %.2f um, channel %.3f um" $spine_width $spine_stage $tile_channel]

# Upper arm (TL): the spine stage sits at the bottom, where the spine leaves
# the corner quadrant.
set left_column $m
set right_column [snap [expr {$inner - $tile_width}] 0.054]
set upper_top [snap_down [expr {$outer - $tile_height}] $track]
set upper_bottom [expr {$upper_top - $tile_pitch}]
place_block [find_macro {^u_tile0$}] $left_column $upper_bottom MY
place_block [find_macro {^u_tile1$}] $left_column $upper_top MY
place_block [find_macro {^u_tile2$}] $right_column $upper_bottom R0
place_block [find_macro {^u_tile3$}] $right_column $upper_top R0

# Right arm (BR): the trunk runs along the top under the notch
set far_column [snap [expr {$outer - $tile_width}] 0.054]
set near_column [snap [expr {$far_column - $spine_width - $tile_width}] 0.054]
set lower_bottom $grid
set lower_top [expr {$lower_bottom + $tile_pitch}]
place_block [find_macro {^u_tile4$}] $near_column $lower_top MY
place_block [find_macro {^u_tile5$}] $near_column $lower_bottom MY
place_block [find_macro {^u_tile6$}] $far_column $lower_top R0
place_block [find_macro {^u_tile7$}] $far_column $lower_bottom R0

# Memories
#
# Every memory pin is on the macro's left edge (M4), so a memory faces its
# logic with R0 or MY. A channel on the pin side leaves room for the hold
# buffers, about five on each input.
set ram_master [[find_macro {u_sample_ram0}] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set pin_channel [expr {6 * $grid}]

# Sample store: two columns on the left edge of the corner quadrant, pins
# facing right towards the store
set sample_bottom [snap_down [expr {$inner - 2 * $ram_height - 2 * $grid}] $grid]
set sample_top [expr {$sample_bottom + $ram_height + 2 * $grid}]
set sample_inner [snap [expr {$m + $ram_width + $pin_channel}] 0.054]
place_block [find_macro {u_sample_ram0}] $m $sample_bottom MY
place_block [find_macro {u_sample_ram1}] $m $sample_top MY
place_block [find_macro {u_sample_ram2}] $sample_inner $sample_bottom MY
place_block [find_macro {u_sample_ram3}] $sample_inner $sample_top MY

# Hub memories at the inner corner, pins facing left towards the classifiers
# and dispatch. A strip along the quadrant's right edge stays free for the
# wires into the right arm.
set hub_right [expr {$q - 30}]
set prim_far [snap [expr {$hub_right - $ram_width}] 0.054]
set prim_near [snap [expr {$prim_far - $pin_channel - $ram_width}] 0.054]
set prim_bottom [snap_down [expr {$inner - $ram_height}] $grid]
place_block [find_macro {u_prim_ram0}] $prim_near $prim_bottom R0
place_block [find_macro {u_prim_ram1}] $prim_far $prim_bottom R0

set file_top [expr {$prim_bottom - 2 * $grid}]
set x $prim_near
foreach pattern {u_summary_ram0 u_summary_ram1 u_queue_ram} {
    set inst [find_macro $pattern]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    place_block $inst $x [snap_down [expr {$file_top - $height}] $grid] R0
    set x [snap [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $pin_channel}] 0.054]
}

# Keep-outs
#
# The placer leaves half of each memory's pin channel free for the hold
# buffers that repair adds later.
foreach inst $memories {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
        create_blockage -soft -region [list $x2 $y1 [expr {$x2 + $pin_channel / 2}] $y2]
    } else {
        create_blockage -soft -region [list [expr {$x1 - $pin_channel / 2}] $y1 $x1 $y2]
    }
}

# Pins
#
# Each edge has its own order file. The depth, APB and scan pins sit on the
# left edge beside the sample memories, the visibility pins and the core clock
# on the bottom edge under the store, and the primitive pins on the notch's
# left and bottom edges next to the hub. The right arm's scan chains leave on
# the bottom edge under that arm's spine.
proc place_pins_along {groups layer_name edge position from to} {
    global dbu
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {$edge in {left right}}]
    set tracks [expr {$vertical ? [$grid getGridY] : [$grid getGridX]}]
    set low [expr {round($from * $dbu)}]
    set high [expr {round($to * $dbu)}]
    set usable [lmap track $tracks { expr {$track >= $low && $track <= $high ? $track : [continue]} }]

    set names [concat {*}$groups]
    set gap 8
    set step [expr {([llength $usable] - $gap * ([llength $groups] - 1)) / [llength $names]}]
    if {$step < 2} { error "$edge edge at $position: [llength $usable] tracks of $layer_name for [llength $names] pins" }

    set width [expr {[$layer getWidth] / double($dbu)}]
    set length 0.192
    set size [expr {$vertical ? [list $length $width] : [list $width $length]}]
    set across [expr {$edge in {left bottom} ? $position + $length / 2 : $position - $length / 2}]
    set index [expr {$step / 2}]
    foreach group $groups {
        foreach name $group {
            set along [expr {[lindex $usable $index] / double($dbu)}]
            set location [expr {$vertical ? [list $across $along] : [list $along $across]}]
            place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -placed_status
            incr index $step
        }
        incr index $gap
    }
    return $step
}

set all_groups {}
dict for {edge file} $pin_order_files {
    set pin_groups($edge) [read_pin_order $file]
    lappend all_groups {*}$pin_groups($edge)
}
check_pin_order $all_groups

set step [place_pins_along $pin_groups(left) $pin_layer_horizontal left 0 $sample_bottom $inner]
puts "left edge: $step tracks a pin"
set step [place_pins_along $pin_groups(bottom) $pin_layer_vertical bottom 0 $sample_inner $hub_right]
puts "bottom edge: $step tracks a pin"
set step [place_pins_along $pin_groups(notch_left) $pin_layer_horizontal right $q $q [expr {$q + 30}]]
puts "notch left edge: $step tracks a pin"
set step [place_pins_along $pin_groups(notch_bottom) $pin_layer_vertical top $q $q [expr {$q + 30}]]
puts "notch bottom edge: $step tracks a pin"
set step [place_pins_along $pin_groups(spine_bottom) $pin_layer_vertical bottom 0 \
    [expr {$near_column + $tile_width + 1}] [expr {$far_column - 1}]]
puts "bottom edge under the right spine: $step tracks a pin"

# Taps, with rows cut back two rows' height around every macro
tapcell -distance $kit_tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x 0.54 -halo_width_y 0.54

# Tie cells
#
# Synthesis leaves one tie cell of each kind in every kept unit, and their
# nets would run across the die unbuffered, because repair skips constant
# nets. Each constant pin gets a tie cell of its own. The new cells land on
# their pins, some of them on a tile's edge, so they are left to the placer,
# which puts each beside its pin.
foreach tie [list $kit_tie_low $kit_tie_high] {
    repair_tie_fanout -separation 0.5 [join $tie /]
    foreach inst [$top getInsts] {
        if {[[$inst getMaster] getName] eq [lindex $tie 0]} { $inst setPlacementStatus NONE }
    }
}

# Spine register stages
#
# Each spine's registers are placed here, in the mouth of their arm, and
# fixed. Left to the placer they drift towards the tiles, and the store's
# logic behind them then runs to both arms and back within one cycle. At the
# mouth the long wire to the tiles has a cycle of its own. The registers go in
# name order, so a bus stays together, at half density, so a register that
# repair upsizes still fits its slot.
proc place_registers {cells box} {
    global dbu
    set block [ord::get_db_block]
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2

    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= $y1 && [$row_box yMax] <= $y2 && [$row_box xMax] > $x1 && [$row_box xMin] < $x2} {
            lappend rows [list [$row_box yMin] $row]
        }
    }
    set taken {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
        set inst_box [$inst getBBox]
        if {[$inst_box xMax] > $x1 && [$inst_box xMin] < $x2 && [$inst_box yMax] > $y1 && [$inst_box yMin] < $y2} {
            dict lappend taken [$inst_box yMin] [list [$inst_box xMin] [$inst_box xMax]]
        }
    }

    set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]
    foreach entry [lsort -integer -index 0 $rows] {
        lassign $entry y row
        set site [[$row getSite] getWidth]
        set origin [[$row getBBox] xMin]
        set x [expr {$origin + $site * int(ceil(double(max($x1, $origin) - $origin) / $site))}]
        set end [expr {min($x2, [[$row getBBox] xMax])}]
        set blocked [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
        while {[llength $cells]} {
            set width [[[lindex $cells 0] getMaster] getWidth]
            set slot [expr {2 * $width}]
            if {$x + $slot > $end} break
            set clear 1
            foreach span $blocked {
                if {[lindex $span 1] > $x && [lindex $span 0] < $x + $slot} { set clear 0 }
            }
            if {$clear} {
                set cells [lassign $cells inst]
                $inst setOrient [$row getOrient]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
            }
            incr x $slot
        }
    }
    if {[llength $cells]} { error "[llength $cells] registers do not fit in [lmap value $box {format %.2f $value}]" }
}

set spine_mouths [list \
    u_spine_upper [list [expr {$left_column + $tile_width}] $q $right_column $upper_bottom] \
    u_spine_right [list $q [expr {$lower_top + $tile_height}] [expr {$q + $spine_width}] $inner]]
foreach {unit box} $spine_mouths {
    set registers {}
    foreach inst [instances_under [list $unit]] {
        if {[string match DFF* [[$inst getMaster] getName]]} { lappend registers $inst }
    }
    if {![llength $registers]} { error "no registers under $unit" }
    place_registers $registers $box
    puts [format "%s: %d registers fixed in %.1f x %.1f um" $unit [llength $registers] \
        [expr {[lindex $box 2] - [lindex $box 0]}] [expr {[lindex $box 3] - [lindex $box 1]}]]
}
