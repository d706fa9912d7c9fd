source [file dirname [info script]]/common.tcl

open_stage pdn
read_constraints $::env(SDC_FILE)
set_parasitics
apply_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set_max_transition 110 [current_design]

# CHECKS
check_macros
check_constrained

# PINS
# The first pass ignores the pins so that place_pins can order them along
# their edges against the placed logic.
global_placement -skip_io -density $placement_density
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# EARLY REPAIR
# The constraints hold scan_en low, and repair_design leaves a constant net
# alone. The enable is freed here so that its buffer tree, about a tenth of
# the added cells, is placed with the logic and counted in the utilization.
estimate_parasitics -placement
buffer_ports -outputs
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports $scan_enable_port]

# PLACEMENT
global_placement -timing_driven -density $placement_density

check_supply_pins
save_stage global_place
