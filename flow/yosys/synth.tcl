# Synthesis of one block to kit cells at the slow corner
yosys -import

set block $::env(BLOCK)
source flow/lib/kit.tcl
source flow/$block/setup.tcl
if {![llength $rtl_files]} { error "no RTL files for $block" }
set out $::env(BUILD_DIR)/$block
file mkdir $out/reports

# Kit cells as black boxes
set libs {}
foreach vt $kit_vts { lappend libs {*}[kit_libs SS $vt] }
foreach lib $libs { read_liberty -lib $lib }
set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }
set dont_use_args {}
foreach pattern $kit_dont_use { lappend dont_use_args -dont_use $pattern }

# RTL
foreach file $rtl_files { read_verilog -defer -sv $file }

# Hardened blocks and memories, as their ports only
if {[info exists blackbox_files]} {
    foreach file $blackbox_files { read_verilog -lib -sv $file }
}
hierarchy -check -top $design

# Units stay modules in the netlist, so their cells carry the unit's instance
# path into the database and the lanes keep their own registers. Everything
# else is flattened into its unit.
set units {}
foreach unit $keep_units {
    set found [tee -q -s result.string select -list-mod $unit "\$paramod\\$unit\\*" "\$paramod\$*\\$unit"]
    set names [lsearch -all -inline -regexp [split $found \n] {^[^ ]+$}]
    if {![llength $names]} {
        log -warning "unit $unit is not in the design"
        continue
    }
    foreach name $names { setattr -mod -set keep_hierarchy 1 $name }
    lappend units $unit
}

# Registers that keep one flop per bit even where several bits hold the same
# value, named by unit and register in the block's setup.tcl
if {[info exists keep_registers]} {
    yosys proc
    foreach {unit register} $keep_registers {
        set found [tee -q -s result.string select -list-mod $unit "\$paramod\\$unit\\*" "\$paramod\$*\\$unit"]
        set names [lsearch -all -inline -regexp [split $found \n] {^[^ ]+$}]
        set cells 0
        foreach name $names {
            set selection [list $name/w:$register %ci1 $name/t:\$dff %i]
            setattr -set keep 1 {*}$selection
            incr cells [llength [regexp -all -inline -line {^\S+/\S+$} [tee -q -s result.string select -list {*}$selection]]]
        }
        if {!$cells} { error "no register $register in unit $unit" }
    }
}

# Generic synthesis. The kit's adder map (FAx1, HAxp5) is left out, because its
# slow full adders cost more than they save in area at this clock.
synth -top $design -flatten -noabc

# Flops take the names of the registers they hold, so that the netlist's
# registers pair with the RTL's by name. Without this, a flop whose output
# inverter ABC absorbs keeps only a generated name.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Flops, then logic mapped for delay at the clock
set seq_lib [lindex [kit_libs SS [lindex $kit_vts 0]] end]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge

# ABC sees every output loaded with four buffer inputs (3.898 fF), as the
# platform sets it.
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $kit_port_buffer 0]"
puts $file "set_load 3.898"
close $file

set file [open flow/yosys/abc_delay.script]
set script [string map [list "{D}" $clock_period] [read $file]]
close $file
set file [open $out/abc.script w]
puts -nonewline $file $script
close $file

set map_args {}
foreach vt $abc_vts {
    foreach lib [kit_libs SS $vt] { lappend map_args -liberty $lib }
}
abc -script $out/abc.script {*}$map_args {*}$dont_use_args -constr $constraints

# Clean-up
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
insbuf -buf [lindex $kit_port_buffer 0] A Y

# Cells per unit and for the block, and the units' instance paths. Every flop
# must be a DFFHQN, whose scan twin SDFH takes its place at scan insertion.
tee -o $out/reports/synth_check.txt check -assert -mapped
select -assert-none t:DFF* t:DFFHQN* %d t:DHL* t:DLL* t:SDF* %u %u %u
tee -o $out/reports/synth_stat.txt stat {*}$lib_args
set file [open $out/1_synth.units w]
foreach unit $units {
    set found [tee -q -s result.string select -list $design/t:$unit "$design/t:\$paramod\\$unit\\*" "$design/t:\$paramod\$*\\$unit"]
    foreach line [split $found \n] {
        if {[string match "$design/*" $line]} {
            puts $file "[string trimleft [string range $line [string length $design/] end] \\] $unit"
        }
    }
}
close $file

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v.part
file rename -force $out/1_synth.v.part $out/1_synth.v
