source [file dirname [info script]]/common.tcl

# One corner per session, so that each view carries its own clock-to-output.
set corner $::env(CORNER)
open_stage final $corner

# With timing_view set, the constraints leave the clock port undriven,
# because write_timing_model would count its driver into every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_spef $build_dir/final.spef

set view_dir $build_dir/abstract
file mkdir $view_dir
set corner_tag [string tolower $corner]
write_timing_model -library_name ${design}_$corner_tag -cell_name $design $view_dir/${design}_$corner_tag.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# PORT REGISTER LATENCY
# The top balances each partition's clock pin against its own registers
# with the clock latency of the partition's port registers: those that an
# input other than the scan enable reaches, and those that reach an output.
# The view's own clock tree paths span every register, gated ones too, and
# their mean sat 40 to 60 ps above the port registers' latency in run
# top-r1. The mean, least and most arrival at those registers' clock pins,
# from this view's clock port, go into a file beside the view.
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne $scan_enable_port} {
        lappend inputs $port
    }
}
set port_registers [dict create]
foreach inst [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_registers [get_full_name $inst] 1
}
set arrivals {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    lappend arrivals $arrival
}
if {![llength $arrivals]} {
    fail "no port register with a clock arrival"
}
set total 0.0
foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
}
set handle [open $view_dir/${design}_${corner_tag}_latency.txt w]
puts $handle [format "port_register_latency_ps mean %.1f min %.1f max %.1f registers %d" \
    [expr {$total / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
close $handle

# The view's setup and hold arcs with the block's derates (see view_arcs.tcl).
# This removes the session's derates, so it comes last.
source [file join [file dirname [info script]] view_arcs.tcl]
derate_check_arcs $view_dir/${design}_$corner_tag.lib $view_dir/${design}_${corner_tag}_check_arcs.rpt
