# The top finishes from its tx_ready stage (flow/eco_top_window.tcl), so
# the partitions' finish script runs here with that stage's database in
# place of the ECO stage's.
set handle [open [file dirname [info script]]/finish.tcl]
set body [read $handle]
close $handle
if {[regexp -all -line {^open_corners eco$} $body] != 1} {
    puts "Error: finish.tcl does not open the ECO stage's database exactly once"
    exit 1
}
eval [regsub -line {^open_corners eco$} $body {open_corners window}]
