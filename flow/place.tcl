source [file dirname [info script]]/common.tcl

open_stage global_place
read_constraints $::env(SDC_FILE)
set_parasitics
apply_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer

# PINS
# The timing-driven pass moves the logic, so the pins follow it once more.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# REPAIR
# The limit is tighter than the 160 ps of the constraints so that the B0
# revision finds the transitions already repaired. The margin covers the
# slew that legalization adds back. The scan enable is freed again, as in
# global placement.
set_max_transition 110 [current_design]
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports $scan_enable_port]
repair_tie_fanout -separation 2 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout -separation 2 [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]

# LEGALIZATION
# Repair can drop a buffer over a partition at the top, so the legalizer may
# move a cell up to about half a slice's width to reach free rows.
detailed_placement -max_displacement {1500 200}
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/check_placement.rpt
check_macros
check_supply_pins

# REPORTS
estimate_parasitics -placement
write_stage_reports place
write_layout_image $report_dir/place.png
save_stage place
