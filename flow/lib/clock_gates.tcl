# Clock gates split by location ahead of the clock tree
#
# A gate that drives a thousand registers needs three levels of buffers below
# it, and those put its own clock pin 150 ps ahead of the registers that
# launch its enable. Each gate is split into copies, one for each group of at
# most max_sinks registers by location, and every copy drives its group
# directly from the place at the group's centre. All copies share the
# original's clock, enable and test enable, so each register sees the same
# gated clock as before.

# Pins split at the median of their longer side until each group has at most
# size pins
proc split_by_location {pins size} {
    if {[llength $pins] <= $size} { return [list $pins] }
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_by_location [lrange $sorted $half end] $size]]
}

proc split_clock_gates {max_sinks master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no clock gate $master_name" }
    set gates [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
        list [[$inst getMaster] getName] $inst
    }] {^ICG}]

    set copies 0
    foreach item $gates {
        set gate [lindex $item 1]
        set name [$gate getName]
        set gclk [[$gate findITerm GCLK] getNet]
        if {$gclk eq "NULL"} { error "clock gate $name drives nothing" }
        set pins {}
        foreach iterm [$gclk getITerms] {
            if {[$iterm getInst] ne $gate} { lappend pins [concat $iterm [[$iterm getInst] getLocation]] }
        }
        if {[llength $pins] == 0} { error "clock gate $name clocks no register" }

        $gate swapMaster $master
        set groups [split_by_location $pins $max_sinks]
        set inputs {}
        foreach pin {CLK ENA SE} { lappend inputs $pin [[$gate findITerm $pin] getNet] }
        set group_group [$gate getGroup]

        set index 0
        foreach group $groups {
            set x 0
            set y 0
            foreach pin $group {
                incr x [lindex $pin 1]
                incr y [lindex $pin 2]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            if {$index == 0} {
                set copy $gate
            } else {
                set copy [odb::dbInst_create $block $master ${name}_copy$index]
                foreach {pin net} $inputs { [$copy findITerm $pin] connect $net }
                set net [odb::dbNet_create $block [$gclk getName]_copy$index]
                [$copy findITerm GCLK] connect $net
                foreach pin $group {
                    set iterm [lindex $pin 0]
                    $iterm disconnect
                    $iterm connect $net
                }
                if {$group_group ne "NULL"} { $group_group addInst $copy }
                incr copies
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr index
        }
    }
    puts "clock gates: [llength $gates] split into [expr {[llength $gates] + $copies}] of at most $max_sinks registers"
}
