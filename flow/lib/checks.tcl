# Checks that stop a stage: constraints, supplies and legal placement

# Unconstrained endpoints, unclocked registers, loops and the like
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
        -no_input_delay -loops -generated_clocks
    set text [string trim [utl::teeStringEnd]]
    if {$text ne ""} { error "check_setup is not clean:\n$text" }
}

# Every supply pin on a supply net of its kind, and each net one connected grid
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                if {$open < 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
                incr open
            }
        }
    }
    if {$open} { error "$open supply pins are not on a supply net" }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} { strict check_power_grid -net [$net getName] }
    }
}

# Legal cells, and macros placed, fixed and in one of the fin-safe orientations
proc check_legal {} {
    check_placement -verbose
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro [$inst getName] is not fixed"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            error "macro [$inst getName] is turned to [$inst getOrient]"
        }
    }
}
