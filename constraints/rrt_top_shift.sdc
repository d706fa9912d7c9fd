# CLOCKS
# Both clocks run at the 100 MHz shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]

# MODE
# Scan shift holds the enable high, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# The reset pins drive the internal resets directly, so the tester controls them
set_case_analysis 1 [get_ports test_mode]

set scan_budget 3000
source [file join [file dirname [info script]] rrt_top.tcl]
