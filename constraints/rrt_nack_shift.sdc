# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]

# MODE
# Scan shift holds the enable high, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

set scan_input_budget 3250
set scan_output_budget 3250
source [file join [file dirname [info script]] rrt_nack.tcl]
