# BUDGET REFERENCE AS SIGN-OFF PICKS IT
# Sign-off times each corner in a session of its own, with the extracted
# parasitics read before the constraints, and at_mean_arrival picks in
# each the register nearest that corner's mean clock arrival as the port
# budgets' reference. A session with two corners loaded picks the register
# nearest both means at once, which can be another: in run top-r8 the top's
# ECO stage took u_completion0.entry_data[935] (603.9 ps at SS) where
# sign-off took return_tag[10] (600.5 ps), and read tx_ready 2 to 3 ps away
# from sign-off.
#
# This session loads one corner (CORNER), the stage's database
# (EXTRACT_STAGE) and its extracted parasitics (SPEF_FILE), reads the
# constraints as sign-off does, and writes to REFERENCE_FILE one line for
# each clock whose budgets count from a register: "CLOCK PIN". The
# constraints' unmatched-name check and the scan enable are as in the
# stage's own session.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl

set corner $::env(CORNER)
open_stage $::env(EXTRACT_STAGE) $corner
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_flow_constraints
set handle [open $::env(REFERENCE_FILE) w]
set count 0
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin [get_full_name $::clock_arrival::chosen($key)]
    if {[llength [get_pins -quiet $pin]] != 1} {
        fail "budget reference $pin of $clock does not name one pin"
    }
    puts $handle "$clock $pin"
    puts "budget reference at $corner: $clock $pin"
    incr count
}
close $handle
if {!$count} {
    fail "the constraints picked no budget reference at $corner"
}
# With PATH_REPORT set, the worst paths of the ports in PATH_PORTS, setup
# at SS and hold at FF, as sign-off's session of that corner times them.
if {[info exists ::env(PATH_REPORT)]} {
    set delay [expr {$corner eq "FF" ? "min" : "max"}]
    report_checks -from [get_ports $::env(PATH_PORTS)] -path_delay $delay -group_path_count 3 \
        -endpoint_path_count 1 -digits 2 > $::env(PATH_REPORT)
    report_checks -to [get_ports $::env(PATH_PORTS)] -path_delay $delay -group_path_count 3 \
        -endpoint_path_count 1 -digits 2 >> $::env(PATH_REPORT)
}
