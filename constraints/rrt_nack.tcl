source [file join [file dirname [info script]] common.tcl]

# SRAM MACROS
# The fakeram and fakeregfile views are typical only, so they take twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# CLK_CORE PORTS
set outside [at_mean_arrival clk_core]

# Events, configuration and time from the spine
set spine_inputs [get_ports {rst_core_n ev_valid* ev_data* cfg_* time_now*}]
set_input_delay {*}$outside -max 300 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Credits and status to the spine
set spine_outputs [get_ports {ev_credit* stat_*}]
set_output_delay {*}$outside -max 250 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Descriptors, wired straight to the top's tx pins. tx_ready's maximum
# delay follows the top's real path with the derates on both clock paths
# and room for the hold delay that the top adds in A0 and B0 (design plan,
# section The tx_ready window).
set_input_delay {*}$outside -max 820 [get_ports tx_ready]
set_input_delay {*}$outside -min 10 [get_ports tx_ready]
set_output_delay {*}$outside -max 750 [get_ports {tx_valid tx_desc*}]
set_output_delay {*}$outside -min 0 [get_ports {tx_valid tx_desc*}]

# Scan chains
set_input_delay {*}$outside -max $scan_input_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
