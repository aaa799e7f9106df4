# hsr_top floorplan settings against the specification, from the files the flow reads

# CI does not build the top, so we run flow/hsr_top/floorplan.tcl in an
# interpreter of its own on stand-ins for the database objects it touches:
# tiles the size of the placed tile in TILE_DB, memories the size of the
# kit's LEFs and no standard cells. The commands that draw the die, place pins
# and add blockages are recorded, not run. The box is therefore the one the
# script draws for the macros alone. The top's own cells, known only after
# its synthesis, make it larger.

foreach name {BUILD_DIR TILE_DB} {
    if {![info exists ::env($name)]} { error "$name must be set" }
}
set selftest [expr {[info exists ::env(CHECK_SELFTEST)] && $::env(CHECK_SELFTEST)}]
set floorplan_file flow/hsr_top/floorplan.tcl
set pdn_file flow/hsr_top/pdn.tcl
set rtl_top rtl/hsr_top.v

# Targets of the specification's Floorplan and Sizes sections
set utilisation_target 0.54
set channel_max 12.0
set signal_top M7
set power_layers {M8 M9}
set fin_safe {R0 MX MY R180}
array set macro_counts {hsr_tile 8 fakeram_256x128 6 fakeregfile_64x64 2 fakeregfile_128x64 1}

# Pin edges by port, from the Floorplan section: primitive pins on the
# notch's two edges, visibility on the bottom edge and depth and APB on the
# left edge, both in the corner quadrant. The specification gives scan and the
# core reset no edge, so they may take either edge of the corner quadrant,
# and scan also the bottom edge under the right arm's spine.
set pin_rules {
    prim_*      {notch_left notch_bottom}
    vis_*       {bottom}
    depth_*     {left}
    apb_*       {left}
    core_clk    {left bottom}
    core_rst_n  {left bottom}
    scan_*      {left bottom spine_bottom}
}

# Where each order file's pins must go: the edge that place_pins_along is
# given, the edge's position, the span along it and the layer direction.
# The expressions are evaluated after the script.
set pin_places {
    left         {left   0     0    $q     HORIZONTAL}
    bottom       {bottom 0     0    $q     VERTICAL}
    notch_left   {right  $q    $q   $side  HORIZONTAL}
    notch_bottom {top    $q    $q   $side  VERTICAL}
    spine_bottom {bottom 0     {$near_column + $tile_width} $far_column VERTICAL}
}

set results [dict create]
proc verdict {name ok text} {
    global results
    dict set results $name $ok
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
}

proc not_checked {name text} {
    puts "NOT CHECKED $name: $text"
}

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# Top-level commands of a script, each with its first line
proc script_commands {text} {
    set commands {}
    set buffer ""
    set number 0
    foreach line [split $text \n] {
        incr number
        if {$buffer eq ""} {
            set trimmed [string trim $line]
            if {$trimmed eq "" || [string index $trimmed 0] eq "#"} continue
            set start $number
        }
        append buffer $line \n
        if {[info complete $buffer]} {
            lappend commands [list $start [string trim $buffer]]
            set buffer ""
        }
    }
    if {$buffer ne ""} { error "the command from line $start never closes" }
    return $commands
}

# One edit of a self-test defect, whose text must occur exactly once
proc edit {text from to} {
    set count 0
    set index 0
    while {[set found [string first $from $text $index]] >= 0} {
        incr count
        set index [expr {$found + 1}]
    }
    if {$count != 1} { error "self-test: '$from' occurs $count times in the script" }
    return [string map [list $from $to] $text]
}

# Settings of both levels, each in an interpreter of its own
set sandbox [interp create]
$sandbox eval {
    source flow/lib/kit.tcl
    source flow/lib/floorplan.tcl
    source flow/hsr_top/setup.tcl
}
set tile_settings [interp create]
$tile_settings eval {
    source flow/lib/kit.tcl
    source flow/hsr_tile/setup.tcl
}
set tile_pin_edge [$tile_settings eval {set pin_edge}]
interp delete $tile_settings

# Tile size from the placed tile, memory sizes and pin edges from the kit
read_db $::env(TILE_DB)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tile_die [[ord::get_db_block] getDieArea]
set tech [ord::get_db_tech]
array set master_width [list hsr_tile [expr {[$tile_die xMax] - [$tile_die xMin]}]]
array set master_height [list hsr_tile [expr {[$tile_die yMax] - [$tile_die yMin]}]]
set memory_masters [$sandbox eval {set memory_masters}]
foreach memory $memory_masters {
    read_lef [$sandbox eval {set kit_dir}]/lef/$memory.lef
    set master [[ord::get_db] findMaster $memory]
    if {$master eq "NULL"} { error "no LEF macro $memory" }
    set master_width($memory) [$master getWidth]
    set master_height($memory) [$master getHeight]
    set sides {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box xMin] == 0} {
                    lappend sides left
                } elseif {[$box xMax] == [$master getWidth]} {
                    lappend sides right
                } else {
                    lappend sides inside
                }
            }
        }
    }
    set master_pin_side($memory) [lsort -unique $sides]
}
set tap_name [$sandbox eval {set kit_tap_cell}]
set tap [[ord::get_db] findMaster $tap_name]
if {$tap eq "NULL"} { error "no tap cell $tap_name in the tile's libraries" }
set master_width($tap_name) [$tap getWidth]
set master_height($tap_name) [$tap getHeight]
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
}
proc level {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { error "no routing layer $name" }
    return [$layer getRoutingLevel]
}

# Ports and macros of the RTL
set header [read_file $rtl_top]
set start [string first "module hsr_top (" $header]
set end [string first "\n);" $header $start]
if {$start < 0 || $end < 0} { error "$rtl_top: no port list of hsr_top" }
set port_text [string range $header [expr {$start + [string length "module hsr_top ("]}] $end]
set ports {}
foreach line [split $port_text \n] {
    set line [string trim [regsub {//.*} $line ""]]
    if {$line eq ""} continue
    if {![regexp {^(input|output)\s+wire\s+(?:\[(\d+):(\d+)\]\s+)?(\w+),?$} $line -> direction high low name]} {
        error "$rtl_top: port line not understood: $line"
    }
    if {$high eq ""} {
        lappend ports $name
    } else {
        for {set bit $low} {$bit <= $high} {incr bit} { lappend ports "$name\[$bit\]" }
    }
}

set wrappers [dict create]
set files [lsort [glob rtl/*.v]]
foreach file $files {
    set text [read_file $file]
    foreach memory $memory_masters {
        if {[regexp "\\n\\s*$memory\\s+\\w+\\s*\\(" $text] && [regexp {module\s+(\w+)} $text -> module]} {
            dict set wrappers $module $memory
        }
    }
}
set macros [dict create]
foreach file $files {
    foreach line [split [read_file $file] \n] {
        if {![regexp {^\s*(\w+)\s+(\w+)\s*\($} $line -> module name]} continue
        if {$module eq "hsr_tile" && $file eq $rtl_top} {
            dict set macros $name hsr_tile
        } elseif {[dict exists $wrappers $module]} {
            dict set macros $name [dict get $wrappers $module]
        }
    }
}

# Stand-ins for the database objects
$sandbox eval [list set stand_in_dbu $dbu]
$sandbox eval [list array set stand_in_width [array get master_width]]
$sandbox eval [list array set stand_in_height [array get master_height]]
$sandbox eval [list set stand_in_macros $macros]
$sandbox eval [list set stand_in_layers $routing_layers]
$sandbox eval {
    namespace eval ord {}
    namespace eval odb {}
    namespace eval stand_in {}
    array set recorded {initialize_floorplan {} create_blockage {} obstructions {} pins {} tapcell {}}

    proc stand_in::master {name method args} {
        switch -- $method {
            getName { return $name }
            getWidth { return $::stand_in_width($name) }
            getHeight { return $::stand_in_height($name) }
            isBlock { return [expr {$name in [dict values $::stand_in_macros]}] }
            default { error "the stand-in of master $name has no $method" }
        }
    }
    proc stand_in::box {x1 y1 x2 y2 method} {
        return [dict get [list xMin $x1 yMin $y1 xMax $x2 yMax $y2] $method]
    }
    set stand_in_boxes 0
    proc stand_in::inst {name method args} {
        global stand_in_state stand_in_boxes
        set master [dict get $::stand_in_macros $name]
        switch -- $method {
            getName { return $name }
            getMaster { return stand_in::master_$master }
            setOrient { set stand_in_state($name,orient) [lindex $args 0] }
            getOrient { return $stand_in_state($name,orient) }
            setLocation { set stand_in_state($name,location) $args }
            getLocation { return $stand_in_state($name,location) }
            setPlacementStatus { set stand_in_state($name,status) [lindex $args 0] }
            getBBox {
                lassign $stand_in_state($name,location) x y
                set command ::stand_in::box_[incr stand_in_boxes]
                interp alias {} $command {} ::stand_in::box $x $y \
                    [expr {$x + $::stand_in_width($master)}] [expr {$y + $::stand_in_height($master)}]
                return $command
            }
            default { error "the stand-in of instance $name has no $method" }
        }
    }
    foreach master [array names stand_in_width] {
        interp alias {} stand_in::master_$master {} stand_in::master $master
    }
    foreach name [dict keys $stand_in_macros] {
        interp alias {} stand_in::inst_$name {} stand_in::inst $name
    }
    proc stand_in::block {method args} {
        switch -- $method {
            getDbUnitsPerMicron { return $::stand_in_dbu }
            getInsts { return [lmap name [dict keys $::stand_in_macros] {set _ stand_in::inst_$name}] }
            findInst {
                set name [lindex $args 0]
                return [expr {[dict exists $::stand_in_macros $name] ? "stand_in::inst_$name" : "NULL"}]
            }
            default { error "the stand-in block has no $method" }
        }
    }
    proc stand_in::db {method args} {
        if {$method ne "findMaster"} { error "the stand-in database has no $method" }
        set name [lindex $args 0]
        return [expr {[info exists ::stand_in_width($name)] ? "stand_in::master_$name" : "NULL"}]
    }
    proc stand_in::tech {method args} {
        if {$method ne "findLayer"} { error "the stand-in technology has no $method" }
        return [expr {[lindex $args 0] in $::stand_in_layers ? [lindex $args 0] : "NULL"}]
    }
    proc ord::get_db_block {} { return stand_in::block }
    proc ord::get_db {} { return stand_in::db }
    proc ord::get_db_tech {} { return stand_in::tech }

    # Recorded instead of run
    proc std_cell_area {} { return 0.0 }
    proc initialize_floorplan {args} { lappend ::recorded(initialize_floorplan) $args }
    proc create_blockage {args} { lappend ::recorded(create_blockage) $args }
    proc odb::dbObstruction_create {block layer args} { lappend ::recorded(obstructions) [list $layer {*}$args] }
    proc tapcell {args} { lappend ::recorded(tapcell) $args }
    proc check_pin_order {groups} { set ::recorded(check_pin_order) $groups }
    proc place_pins_along {groups layer edge position from to} {
        lappend ::recorded(pins) [list $groups $layer $edge $position $from $to]
        return ""
    }
}

# Commands that need the netlist or the kit's track grid, and are left out
set skipped_commands {
    {^source \$kit_tracks$}                 "the kit's track grid"
    {^proc place_pins_along }               "pins are recorded instead"
    {^foreach tie }                         "tie cells, which need the netlist"
    {^foreach \{unit box\} \$spine_mouths } "spine registers, which need the netlist"
    {^puts }                                "a report line"
}

set script [read_file $floorplan_file]

# Self-test: one defect for every target, so that each verdict below must fail
if {$selftest} {
    puts "self-test: the settings are changed in memory and every target must fail"
    set script [edit $script {set tile_pitch [round_up $tile_height $track]} \
        {set tile_pitch [expr {[round_up $tile_height $track] + 15}]}]
    puts "self-test: the tiles of a column 15 um further apart"
    set script [edit $script {-die_area [list 0 0 $side 0 $side $q $q $q $q $side 0 $side]} \
        {-die_area [list 0 0 $side 0 $side $side 0 $side]}]
    puts "self-test: the die drawn as the whole box"
    set script [edit $script {create_blockage -region $notch} {create_blockage -soft -region $notch}]
    puts "self-test: the notch blockage made soft"
    set script [edit $script {place_block [find_macro {^u_tile5$}] $near_column $lower_bottom MY} \
        {place_block [find_macro {^u_tile5$}] $near_column $lower_bottom R0}]
    puts "self-test: u_tile5 placed R0, its pins away from the spine"
    set script [edit $script {place_block [find_macro {u_sample_ram2}] $sample_inner $sample_bottom MY} \
        {place_block [find_macro {u_sample_ram2}] $sample_inner $sample_bottom R0}]
    puts "self-test: u_sample_ram2 placed R0, its pins away from the store"
    $sandbox eval {set signal_layers M2-M8}
    puts "self-test: the signal layers set to M2-M8"
    $sandbox eval {
        rename read_pin_order read_pin_order_as_written
        proc read_pin_order {file} {
            set groups [read_pin_order_as_written $file]
            set bottom [dict get $::pin_order_files bottom]
            if {$file eq $bottom} { return [lrange $groups 1 end] }
            if {$file eq [dict get $::pin_order_files left]} {
                lappend groups [lindex [read_pin_order_as_written $bottom] 0]
            }
            return $groups
        }
    }
    puts "self-test: the first group of the bottom edge moved to the left edge"
}

# Evaluate the script
set evaluated 0
set errors {}
set left_out {}
foreach command [script_commands $script] {
    lassign $command line text
    set reason ""
    foreach {pattern why} $skipped_commands {
        if {[regexp $pattern $text]} { set reason $why; break }
    }
    if {$reason ne ""} {
        lappend left_out "line $line ($reason)"
        continue
    }
    if {[catch {$sandbox eval $text} message]} {
        lappend errors "line $line: $message"
    } else {
        incr evaluated
    }
}

verdict script [expr {![llength $errors] && $evaluated > 0}] \
    "$evaluated commands of $floorplan_file evaluated, [llength $left_out] left out, [llength $errors] stopped[expr {[llength $errors] ? ", first: [lindex $errors 0]" : ""}]"
puts "left out: [join $left_out {; }]"

proc value {expression} {
    global sandbox
    return [$sandbox eval [list expr $expression]]
}

proc near {a b} {
    return [expr {abs($a - $b) < 1e-6}]
}

proc same_points {a b} {
    if {[llength $a] != [llength $b]} { return 0 }
    foreach x $a y $b { if {![near $x $y]} { return 0 } }
    return 1
}

proc polygon_area {points} {
    set sum 0.0
    set count [expr {[llength $points] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lrange $points [expr {2 * $i}] [expr {2 * $i + 1}]] x1 y1
        set j [expr {($i + 1) % $count}]
        lassign [lrange $points [expr {2 * $j}] [expr {2 * $j + 1}]] x2 y2
        set sum [expr {$sum + $x1 * $y2 - $x2 * $y1}]
    }
    return [expr {abs($sum) / 2}]
}

proc option {arguments name} {
    set index [lsearch -exact $arguments $name]
    return [expr {$index < 0 ? "" : [lindex $arguments $index+1]}]
}

# Outline: an L of three quadrants of the box, the notch its top-right one
set floorplans [$sandbox eval {set recorded(initialize_floorplan)}]
if {[llength $floorplans] != 1 || [catch {
        set q [value {$q}]
        set side [value {$side}]
        set m [value {$m}]
    }]} {
    verdict outline 0 "[llength $floorplans] initialize_floorplan commands, or the box was not derived"
} else {
    set arguments [lindex $floorplans 0]
    set die_points [option $arguments -die_area]
    set core_points [option $arguments -core_area]
    set inner [expr {$q - $m}]
    set outer [expr {$side - $m}]
    set die_expected [list 0 0 $side 0 $side $q $q $q $q $side 0 $side]
    set core_expected [list $m $m $outer $m $outer $inner $inner $inner $inner $outer $m $outer]
    set core_sum [value {$core_area}]
    set used [value {$used}]
    set setting [$sandbox eval {set core_utilisation}]
    set on_grid [near [expr {round($q / [value {$grid}]) * [value {$grid}]}] $q]
    verdict outline [expr {[same_points $die_points $die_expected] && [same_points $core_points $core_expected]
            && [near $side [expr {2 * $q}]] && [near $core_sum [polygon_area $core_points]]
            && $setting == $utilisation_target && $used <= $utilisation_target && $on_grid}] \
        [format "box %.2f um, notch %.2f um at the top-right; die %s the L, core %s the L inset by %.2f um;\
            the script's L area %.0f um2 against %.0f um2 drawn; %.1f%% used for the macros alone, setting %.2f, target %.2f" \
            $side $q [expr {[same_points $die_points $die_expected] ? "is" : "is not"}] \
            [expr {[same_points $core_points $core_expected] ? "is" : "is not"}] $m $core_sum \
            [polygon_area $core_points] [expr {100 * $used}] $setting $utilisation_target]
}

# Notch: a hard placement blockage over the cut quadrant and an obstruction
# on every routing layer up to the top's own
set blockages [$sandbox eval {set recorded(create_blockage)}]
set hard {}
set soft 0
foreach arguments $blockages {
    if {"-soft" in $arguments} { incr soft; continue }
    lappend hard [option $arguments -region]
}
if {![info exists q]} {
    verdict notch 0 "no box to hold a notch"
} else {
    set quadrant [list $q $q $side $side]
    set notch_hard [llength [lmap region $hard {expr {[same_points $region $quadrant] ? 1 : [continue]}}]]
    set top_level [level [$sandbox eval {set top_layer}]]
    set wanted [lmap layer $routing_layers {expr {[level $layer] <= $top_level ? $layer : [continue]}}]
    set covered {}
    foreach obstruction [$sandbox eval {set recorded(obstructions)}] {
        lassign $obstruction layer x1 y1 x2 y2
        set box [lmap value [list $x1 $y1 $x2 $y2] {expr {double($value) / $dbu}}]
        if {[same_points $box $quadrant]} { lappend covered $layer }
    }
    set missing [lmap layer $wanted {expr {$layer in $covered ? [continue] : $layer}}]
    verdict notch [expr {$notch_hard == 1 && ![llength $missing] && [near [value {[lindex $notch 2] - [lindex $notch 0]}] $q]}] \
        "$notch_hard hard blockage(s) on the quadrant ($soft soft blockages elsewhere), obstructions on [llength $covered] layers, missing: [expr {[llength $missing] ? $missing : "none"}]"
}

# Macros as the script placed them, in um
set placed [dict create]
dict for {name master} $macros {
    if {[catch {$sandbox eval [list set stand_in_state($name,location)]} location]} continue
    lassign $location x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    dict set placed $name [dict create master $master orient [$sandbox eval [list set stand_in_state($name,orient)]] \
        status [$sandbox eval [list set stand_in_state($name,status)]] \
        box [list $x $y [expr {$x + double($master_width($master)) / $dbu}] [expr {$y + double($master_height($master)) / $dbu}]]]
}

proc in_box {box area} {
    lassign $box x1 y1 x2 y2
    lassign $area a1 b1 a2 b2
    return [expr {$x1 >= $a1 - 1e-6 && $y1 >= $b1 - 1e-6 && $x2 <= $a2 + 1e-6 && $y2 <= $b2 + 1e-6}]
}

proc overlap {a b} {
    lassign $a x1 y1 x2 y2
    lassign $b a1 b1 a2 b2
    return [expr {min($x2, $a2) - max($x1, $a1) > 1e-6 && min($y2, $b2) - max($y1, $b1) > 1e-6}]
}

# The edge a macro's pins face once it is placed, for pins on a left or right edge
proc facing {side orient} {
    if {$orient in {MY R180}} { return [dict get {left right right left} $side] }
    return $side
}

if {[info exists q]} {
    set quadrants [dict create \
        TL [list 0 $q $q $side] BL [list 0 0 $q $q] BR [list $q 0 $side $q]]
}

# Tiles: four in each arm in two columns, each facing the spine between them
set tile_names [lsort -dictionary [dict keys [dict filter $macros value hsr_tile]]]
set tile_problems {}
set plain {}
set spines {}
foreach {arm members} {TL {0 1 2 3} BR {4 5 6 7}} {
    set columns [dict create]
    foreach index $members {
        set name u_tile$index
        if {![dict exists $placed $name]} { lappend tile_problems "$name not placed"; continue }
        set tile [dict get $placed $name]
        set box [dict get $tile box]
        if {[dict get $tile orient] ni $fin_safe} { lappend tile_problems "$name [dict get $tile orient]" }
        if {![info exists q] || ![in_box $box [dict get $quadrants $arm]]} { lappend tile_problems "$name outside $arm" }
        dict lappend columns [format %.3f [lindex $box 0]] $name
    }
    if {[dict size $columns] != 2 || [llength [lsort -unique [lmap {x names} $columns {llength $names}]]] != 1} {
        lappend tile_problems "$arm: columns [dict values $columns]"
        continue
    }
    lassign [lsort -real [dict keys $columns]] left_x right_x
    foreach {x side} [list $left_x right $right_x left] {
        foreach name [dict get $columns $x] {
            set face [facing $tile_pin_edge [dict get $placed $name orient]]
            if {$face ne $side} { lappend tile_problems "$name [dict get $placed $name orient] faces $face, away from the spine" }
        }
        set stack [lsort -real -index 1 [lmap name [dict get $columns $x] {list $name [lindex [dict get $placed $name box] 1]}]]
        for {set i 1} {$i < [llength $stack]} {incr i} {
            set lower [dict get $placed [lindex $stack $i-1 0] box]
            set upper [dict get $placed [lindex $stack $i 0] box]
            lappend plain [list [expr {[lindex $upper 1] - [lindex $lower 3]}] "[lindex $stack $i-1 0]-[lindex $stack $i 0]"]
        }
    }
    set left_box [dict get $placed [lindex [dict get $columns $left_x] 0] box]
    set right_box [dict get $placed [lindex [dict get $columns $right_x] 0] box]
    lappend spines [format "%s %.2f um" $arm [expr {[lindex $right_box 0] - [lindex $left_box 2]}]]
}
verdict tiles [expr {[llength $tile_names] == $macro_counts(hsr_tile) && ![llength $tile_problems]}] \
    "[llength $tile_names] tiles, pins on the tile's $tile_pin_edge edge;\
    spines [join $spines {, }]; [llength $tile_problems] problems[expr {[llength $tile_problems] ? ": [lrange $tile_problems 0 3]" : ""}]"

set widest [expr {[llength $plain] ? [tcl::mathfunc::max {*}[lmap item $plain {lindex $item 0}]] : ""}]
set narrowest [expr {[llength $plain] ? [tcl::mathfunc::min {*}[lmap item $plain {lindex $item 0}]] : ""}]
verdict channels [expr {[llength $plain] == 4 && $widest <= $channel_max && $narrowest >= 0}] \
    [format "%d plain channels between the tiles of a column, %s um, limit %.0f um" [llength $plain] \
        [join [lmap item $plain {format "%s %.3f" [lindex $item 1] [lindex $item 0]}] {, }] $channel_max]

# Memories: in the corner quadrant, fin-safe, the sample memories in two
# columns on the left edge with their pins facing right
set memory_problems {}
set counted [dict create]
dict for {name master} $macros { dict incr counted $master }
foreach master [array names macro_counts] {
    set count [expr {[dict exists $counted $master] ? [dict get $counted $master] : 0}]
    if {$count != $macro_counts($master)} { lappend memory_problems "$count $master in the RTL, $macro_counts($master) in the specification" }
}
set sample_columns [dict create]
dict for {name master} $macros {
    if {$master eq "hsr_tile"} continue
    if {![dict exists $placed $name]} { lappend memory_problems "$name not placed"; continue }
    set memory [dict get $placed $name]
    set orient [dict get $memory orient]
    if {$orient ni $fin_safe} { lappend memory_problems "$name $orient" }
    if {[llength $master_pin_side($master)] != 1} { lappend memory_problems "$master has pins on $master_pin_side($master)" }
    if {![info exists q] || ![in_box [dict get $memory box] [dict get $quadrants BL]]} { lappend memory_problems "$name outside BL" }
    if {[string match u_sample_ram* $name]} {
        set face [facing $master_pin_side($master) $orient]
        if {$face ne "right"} { lappend memory_problems "$name $orient faces $face" }
        dict lappend sample_columns [format %.3f [lindex [dict get $memory box] 0]] $name
    }
}
if {[dict size $sample_columns] != 2 || ([info exists m] && ![near [lindex [lsort -real [dict keys $sample_columns]] 0] $m])} {
    lappend memory_problems "sample memories in columns at x = [dict keys $sample_columns]"
}
set unfixed [llength [lmap {name macro} $placed {expr {[dict get $macro status] eq "FIRM" ? [continue] : $name}}]]
set names [dict keys $placed]
set clashes {}
for {set i 0} {$i < [llength $names]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
        if {[overlap [dict get $placed [lindex $names $i] box] [dict get $placed [lindex $names $j] box]]} {
            lappend clashes "[lindex $names $i]/[lindex $names $j]"
        }
    }
}
if {![catch {$sandbox eval {set spine_mouths}} mouths]} {
    foreach {unit box} $mouths {
        dict for {name macro} $placed {
            if {[overlap $box [dict get $macro box]]} { lappend clashes "$unit/$name" }
        }
    }
}
set memory_count [expr {[dict size $macros] - [llength $tile_names]}]
verdict macros [expr {![llength $memory_problems] && ![llength $clashes] && !$unfixed && [dict size $placed] == [dict size $macros]}] \
    "[dict size $placed] of [dict size $macros] macros placed ($memory_count memories), $unfixed not fixed, [llength $clashes] overlaps\
    [expr {[llength $clashes] ? "([lrange $clashes 0 2]) " : ""}]with each other or the spine stages;\
    [llength $memory_problems] problems[expr {[llength $memory_problems] ? ": [lrange $memory_problems 0 3]" : ""}]"

# Pin sides: every port in exactly one order file, each file's ports on the
# edges the specification gives, and each file placed on its edge
set pin_problems {}
set file_of [dict create]
set pin_files [$sandbox eval {set pin_order_files}]
set counts {}
foreach {edge file} $pin_files {
    if {[catch {$sandbox eval [list set pin_groups($edge)]} groups]} {
        lappend pin_problems "$file not read"
        continue
    }
    set names [concat {*}$groups]
    lappend counts "$edge [llength $names]"
    foreach name $names {
        if {[dict exists $file_of $name]} { lappend pin_problems "$name twice" }
        dict set file_of $name $edge
    }
}
foreach name $ports {
    if {![dict exists $file_of $name]} { lappend pin_problems "$name in no order file"; continue }
    set allowed ""
    foreach {pattern edges} $pin_rules {
        if {[string match $pattern $name]} { set allowed $edges; break }
    }
    if {$allowed eq ""} {
        lappend pin_problems "$name has no edge in the specification"
    } elseif {[dict get $file_of $name] ni $allowed} {
        lappend pin_problems "$name on [dict get $file_of $name]"
    }
}
foreach name [dict keys $file_of] {
    if {$name ni $ports} { lappend pin_problems "$name is not a port of hsr_top" }
}
set calls [$sandbox eval {set recorded(pins)}]
foreach {edge place} $pin_places {
    lassign $place direction position from to layer_direction
    set groups [expr {[catch {$sandbox eval [list set pin_groups($edge)]} found] ? "" : $found}]
    set matching [lmap call $calls {expr {[lindex $call 0] eq $groups ? $call : [continue]}}]
    if {[llength $matching] != 1} {
        lappend pin_problems "$edge pins placed [llength $matching] times"
        continue
    }
    lassign [lindex $matching 0] groups layer call_edge call_position call_from call_to
    if {[catch {
        set ok [expr {$call_edge eq $direction && [near [value $call_position] [value $position]]
            && [value $call_from] >= [value $from] - 1e-6 && [value $call_to] <= [value $to] + 1e-6
            && [[$tech findLayer $layer] getDirection] eq $layer_direction}]
    } message]} {
        lappend pin_problems "$edge: $message"
    } elseif {!$ok} {
        lappend pin_problems [format "%s: %s edge at %.2f from %.2f to %.2f on %s" $edge $call_edge \
            [value $call_position] [value $call_from] [value $call_to] $layer]
    }
}
verdict "pin sides" [expr {[llength $ports] > 0 && ![llength $pin_problems]}] \
    "[llength $ports] ports of $rtl_top, by order file: [join $counts {, }]; [llength $pin_problems] problems[expr {[llength $pin_problems] ? ": [lrange $pin_problems 0 3]" : ""}]"

# Routing layers: signals and clocks up to M7, and M8 and M9 held by the
# power grid alone
set pdn_calls {}
set pdn_reader [interp create]
$pdn_reader eval [list set memory_masters $memory_masters]
$pdn_reader eval {proc unknown {args} { lappend ::calls $args }}
$pdn_reader eval {set calls {}}
if {[catch {$pdn_reader eval [read_file $pdn_file]} message]} {
    verdict "routing layers" 0 "$pdn_file: $message"
} else {
    set stripes {}
    set grid_pins {}
    foreach call [$pdn_reader eval {set calls}] {
        if {[lindex $call 0] eq "add_pdn_stripe"} { lappend stripes [option $call -layer] }
        if {[lindex $call 0] eq "define_pdn_grid" && [option $call -pins] ne ""} { lappend grid_pins [option $call -pins] }
    }
    set stripes [lsort -unique $stripes]
    set settings [$sandbox eval {list $signal_layers $clock_layers $top_layer $pin_layer_vertical $pin_layer_horizontal}]
    lassign $settings signal clock top vertical horizontal
    set problems {}
    foreach {name range} [list signal $signal clock $clock] {
        if {![regexp {^(M\d+)-(M\d+)$} $range -> low high]} { lappend problems "$name $range"; continue }
        if {[level $low] < 1 || [level $high] > [level $signal_top]} { lappend problems "$name $range beyond M1-$signal_top" }
    }
    foreach layer [list $vertical $horizontal] {
        if {[level $layer] > [level $signal_top]} { lappend problems "pins on $layer" }
    }
    foreach layer $power_layers {
        if {$layer ni $stripes} { lappend problems "no straps on $layer" }
    }
    if {$top ne [lindex $power_layers end]} { lappend problems "top layer $top" }
    if {$grid_pins ne [list [lindex $power_layers end]]} { lappend problems "grid pins on $grid_pins" }
    verdict "routing layers" [expr {![llength $problems]}] \
        "signal $signal, clock $clock, pins on $horizontal and $vertical, top $top; straps on $stripes, grid pins on $grid_pins;\
        [llength $problems] problems[expr {[llength $problems] ? ": $problems" : ""}]"
}
interp delete $pdn_reader

# Known only after the top's synthesis and floorplan
not_checked utilisation "the top's cell area comes from its synthesis; here the box holds the macros alone"
not_checked "pin room" "the tracks a pin on each edge come from the track grid of the floorplan stage"
not_checked taps "tapcell runs on the rows of the floorplan stage ([llength [$sandbox eval {set recorded(tapcell)}]] call recorded)"
not_checked "spine registers" "their placement in the spine stages needs the netlist"

# Verdict, or for the self-test the targets that failed as they must
set names [dict keys $results]
if {$selftest} {
    set missed [lmap name $names {expr {[dict get $results $name] ? $name : [continue]}}]
    if {[llength $missed]} { error "self-test: [join $missed {, }] passed on bad settings" }
    puts "top floorplan check self-test: all [llength $names] targets failed on the bad settings"
} else {
    set failed [lmap name $names {expr {[dict get $results $name] ? [continue] : $name}}]
    if {[llength $failed]} { error "top floorplan check failed: [join $failed {, }]" }
    puts "top floorplan check: all [llength $names] targets passed"
}
