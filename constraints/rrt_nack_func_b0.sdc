source [file join [file dirname [info script]] rrt_nack_func.sdc]

# B0 LIMITS
# The design-wide 160 ps of the A0 constraints still holds the clock nets.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition -data_path 110 [all_clocks]

# TX_READY IN B0
# B0's 10 ps of hold uncertainty leaves the top's tx_ready no window under
# the A0 budgets (design plan, section The tx_ready window). B0 puts the
# hold delay on the branches of tx_ready inside this partition, where its
# short paths have left the long one, and its budgets follow the top's
# real arrival at this pin, as clean build clean-r2 read it:
# - Maximum: the top's sign-off read +1.82 ps of setup at SS where this
#   partition's long path, the same in this build, reads +8.51 ps under
#   820 ps, so the real arrival counts 826.7 ps: 827 ps.
# - Minimum: flat timing read -3.1 ps of hold at FF into tx_desc[40] where
#   this partition reads +10.92 ps under 10 ps, so the real arrival counts
#   10 - 14.0 = -4.0 ps: -5 ps.
# Both replace the A0 values for the same clock and reference.
set_input_delay {*}$outside -max 827 [get_ports tx_ready]
set_input_delay {*}$outside -min -5 [get_ports tx_ready]
