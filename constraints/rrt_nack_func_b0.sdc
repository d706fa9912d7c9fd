source [file join [file dirname [info script]] rrt_nack_func.sdc]

# B0 LIMITS
# The design-wide 160 ps of the A0 constraints still holds the clock nets.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition -data_path 110 [all_clocks]
