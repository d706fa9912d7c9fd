# CLOCKS
create_clock -name clk_core -period 1111.1 [get_ports clk_core]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]

# MODE
# Scan shift is off, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# The reset pins reach the logic only through their synchronizers
set_case_analysis 0 [get_ports test_mode]

set scan_budget 500
source [file join [file dirname [info script]] rrt_top.tcl]

# SCAN CHAINS
# With scan_en low the chain outputs carry no test data, and their wires
# cross the die from the partitions to the south edge, so only the shift
# mode times them. The chain inputs keep their budget, because they feed
# the partitions' scan pins, which are timed endpoints.
set_false_path -to [get_ports scan_out*]
