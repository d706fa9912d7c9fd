# Timing of one input port's paths on a routed stage, with the constraints
# read before or after the extracted parasitics, to show how the order
# moves the register that at_mean_arrival takes as its reference.
#
# Environment: LEVEL, BUILD_DIR, SDC_FILE (as the flow sets them), STAGE
# (the database to open), SPEF (its extraction), ORDER (sdc_first or
# spef_first) and PORT. Prints the reference register, the port's worst
# hold path at FF and its worst setup path at SS.
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

open_corners $::env(STAGE)
set ::clock_tree_built 1
proc read_stage_parasitics {} {
    foreach corner [sta::scenes] {
        read_spef -corner $corner $::env(SPEF)
    }
}
switch $::env(ORDER) {
    spef_first { read_stage_parasitics }
    sdc_first {}
    default { fail "ORDER must be sdc_first or spef_first, not $::env(ORDER)" }
}
read_flow_constraints
if {$level eq "top"} {
    source $flow_dir/top_timing.tcl
    apply_top_timing_settings
}
read_stage_parasitics
foreach name [lsort [array names ::clock_arrival::chosen]] {
    puts "reference $name"
}
report_checks -from [get_ports $::env(PORT)] -path_delay min -corner FF -format full_clock_expanded -digits 2
report_checks -from [get_ports $::env(PORT)] -path_delay max -corner SS -format full_clock_expanded -digits 2
