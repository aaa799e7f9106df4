# OpenROAD session set-up shared by every stage

set block $::env(BLOCK)
set block_dir $::env(BUILD_DIR)/$block
source flow/lib/kit.tcl
source flow/$block/setup.tcl
file mkdir $block_dir/reports

set_thread_count 4

# Corners: SS for setup, FF for hold
proc read_kit {} {
    global kit_tech_lef kit_cell_lefs
    read_lef $kit_tech_lef
    foreach lef $kit_cell_lefs { read_lef $lef }
    global macro_lefs macro_libs
    if {[info exists macro_lefs]} {
        foreach lef $macro_lefs { read_lef $lef }
    }
    # The kit's Liberty has output-pin timing groups (1212), and its RVT FF
    # SIMPLE file is a later release whose XOR and half-adder arcs are split
    # differently from the SS file (1111). Both are the kit's as installed.
    suppress_message STA 1212
    suppress_message STA 1111
    define_corners SS FF
    foreach corner {SS FF} {
        foreach lib [kit_corner_libs $corner] { read_liberty -corner $corner $lib }
        if {[info exists macro_libs($corner)]} {
            foreach lib $macro_libs($corner) { read_liberty -corner $corner $lib }
        }
    }
}

# Runs a command and fails on any warning it prints. Used where a warning means
# a constraint that matches nothing or a design that is not what we think.
proc strict {args} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $args} message]
    set text [utl::teeStringEnd]
    if {$failed} { error $message }
    set warnings [regexp -all -inline -line {^.*\[WARNING [A-Z]+-[0-9]+\].*$} $text]
    if {[llength $warnings]} {
        error "[lindex $args 0] printed [llength $warnings] warning(s), first: [lindex $warnings 0]"
    }
}

proc read_constraints {} {
    global sdc_file kit_setrc
    strict read_sdc $sdc_file
    source $kit_setrc
}

# Every stage that opens a database takes the kit's dont-use list with it,
# since the list is a session setting that the database does not keep.
proc open_stage {name} {
    global block_dir
    read_kit
    read_db $block_dir/$name.odb
    read_constraints
    dont_use_cells
}

proc save_stage {name} {
    global block_dir
    write_db $block_dir/$name.odb.part
    file rename -force $block_dir/$name.odb.part $block_dir/$name.odb
}

proc dont_use_cells {} {
    global kit_dont_use
    set_dont_use $kit_dont_use
}
