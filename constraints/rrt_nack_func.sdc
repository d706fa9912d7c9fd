# CLOCKS
create_clock -name clk_core -period 1111.1 [get_ports clk_core]

# MODE
# Scan shift is off, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

set scan_input_budget 300
set scan_output_budget 250
source [file join [file dirname [info script]] rrt_nack.tcl]
