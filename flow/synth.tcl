yosys -import
source [file dirname [info script]]/common.tcl

# LIBRARIES
set flop_lib [lindex [stdcell_libs SS L] end]
foreach lib [concat [stdcell_libs SS {L R}] [macro_libs SS 0]] {
    read_liberty -lib $lib
}

# DESIGN
foreach file $::env(BLACKBOX_FILES) {
    read_verilog -sv -lib $file
}
foreach file $::env(RTL_FILES) {
    read_verilog -sv $file
}
hierarchy -check -top $design

# Adders and compares become Kogge-Stone carry trees. The kit's full-adder
# cells stay out, because their ripple chains are too slow at this clock.
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge
yosys rename -wire

# FLOPS
set flop_dont_use {}
foreach pattern $dont_use_cells {
    lappend flop_dont_use -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$flop_dont_use
opt
setundef -zero

# LOGIC
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell [lindex $buffer_cell 0]"
puts $handle "set_load 3.898"
close $handle

# Logic maps to LVT with a delay-driven script of three restructuring
# passes. The stock script left the merge loop about 300 ps longer. SLVT
# stays out of ABC, which left undriven nets in the netlist with it.
set abc_commands {strash {&get -n} &st &dch {&nf {D}}}
for {set pass 0} {$pass < 3} {incr pass} {
    lappend abc_commands &st &syn2 {&if -g -K 6} &synch2 {&nf {D}}
}
lappend abc_commands &put {buffer -c} topo {stime -c} {upsize -c {D}} {dnsize -c {D}}
set abc_script +[string map {" " ,} [join $abc_commands ";"]]
set abc_libs {}
foreach lib [stdcell_libs SS L] {
    lappend abc_libs -liberty $lib
}
abc -D 1000 -script $abc_script -constr $constraint_file {*}$abc_libs {*}$flop_dont_use

# NETLIST CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell
check -assert -mapped

# REPORTS
set stat_args {}
foreach lib [concat [stdcell_libs SS {L R}] [macro_libs SS 0]] {
    lappend stat_args -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
set handle [open $report_dir/synth_stat.txt]
set stat_text [read $handle]
close $handle
regexp {(\d+)\s+\S+\s+cells\n} $stat_text -> cells
regexp {Chip area for module '[^']*': ([0-9.]+)} $stat_text -> area
set flops [regexp -all -line {DFFHQNx1_ASAP7_75t_L$} $stat_text]
set handle [open $report_dir/synth_summary.txt w]
puts $handle "cells $cells"
puts $handle "area_um2 $area"
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
