# Fanout of the tile's scan_in ports on one database
#
# The tile's func mode has no setup check from scan_in (constraints/hsr_tile.sdc).
# That holds if every scan_in port reaches, through buffers and inverters
# alone, only the SI pins of scan flops whose SE pin scan_en reaches with its
# own polarity. The kit's SDFH flops take SI only with SE high (next_state
# "(!D * !SE) + (!D * !SI) + (SE * !SI)" on IQN), and scan_en is low in func,
# so no value from scan_in reaches a flop's state or an output there.

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set database $build_dir/hsr_tile/6_final.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
set selftest [expr {[info exists ::env(CHECK_SELFTEST)] && $::env(CHECK_SELFTEST)}]

if {![file exists $database]} { error "no database $database" }
read_db $database
set block [ord::get_db_block]
puts "scan_in paths on $database"

# Sinks of a net through buffers and inverters, each as {iterm inverted}, and
# every other cell met on the way
proc sinks {net inverted} {
    set found {}
    set others {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)x} $master -> kind]} {
            set flip [expr {$kind eq "INV" ? !$inverted : $inverted}]
            foreach output [$inst getITerms] {
                if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
                lassign [sinks [$output getNet] $flip] more more_others
                lappend found {*}$more
                lappend others {*}$more_others
            }
        } else {
            lappend found [list $iterm $inverted]
        }
    }
    return [list $found $others]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no port $name" }
    return [$bterm getNet]
}

# Self-test: one flop's D pin moved onto scan_in[0]'s net
if {$selftest} {
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set d [$inst findITerm D]
        $d disconnect
        $d connect [port_net {scan_in[0]}]
        puts "self-test: [$inst getName]/D moved onto scan_in\[0\]"
        break
    }
}

# Flops whose SE pin scan_en reaches with its own polarity
set enabled [dict create]
set wrong_enable 0
lassign [sinks [port_net scan_en] 0] enable_sinks
foreach sink $enable_sinks {
    lassign $sink iterm inverted
    if {[[$iterm getMTerm] getName] ne "SE"} continue
    if {$inverted} { incr wrong_enable; continue }
    dict set enabled [[$iterm getInst] getName] 1
}

set ports 0
set bad {}
set reached 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} continue
    incr ports
    lassign [sinks [$bterm getNet] 0] found
    if {![llength $found]} { lappend bad "[$bterm getName] reaches no pin" }
    foreach sink $found {
        lassign $sink iterm inverted
        set inst [$iterm getInst]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {![string match SDFH* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "SI"} {
            lappend bad "[$bterm getName] reaches $pin"
        } elseif {![dict exists $enabled [$inst getName]]} {
            lappend bad "[$bterm getName] reaches $pin, whose SE scan_en does not drive"
        } else {
            incr reached
        }
    }
}
if {!$ports} { lappend bad "no scan_in port" }
if {$wrong_enable} { lappend bad "$wrong_enable SE pins take scan_en inverted" }

set ok [expr {![llength $bad]}]
puts "[expr {$ok ? "PASS" : "FAIL"}] scan_in paths: $ports ports reach $reached SI pins, [dict size $enabled] cells whose SE pin scan_en drives; [llength $bad] faults[expr {[llength $bad] ? ", first: [lrange $bad 0 4]" : ""}]"
if {$selftest} {
    if {$ok} { error "self-test: scan_in paths passed on a bad database" }
    puts "scan_in paths self-test: the check failed on the bad database"
} elseif {!$ok} {
    error "scan_in paths failed"
}
