source [file join [file dirname [info script]] common.tcl]

# BUDGET REFERENCE
# The port budgets count from the mean clock arrival at the top's own
# registers. The partitions and SRAMs are macros here, and no sinks of the
# top's tree, so at_mean_arrival leaves their registers out. Flat timing
# reads every partition register as a register of one netlist, so it names
# in budget_reference(CLOCK), before these constraints, the register that
# sign-off chose on the same layout, and the clocks are propagated here as
# at_mean_arrival propagates them once the tree is built.
proc budget_reference {clock} {
    if {[info exists ::budget_reference($clock)]} {
        set_propagated_clock [all_clocks]
        return [list -clock $clock -reference_pin [get_pins $::budget_reference($clock)]]
    }
    return [at_mean_arrival $clock]
}

# CLK_CORE PORTS
set core_outside [budget_reference clk_core]

# RX headers and time from the parser
set rx_inputs [get_ports {rx0_valid rx0_hdr* rx1_valid rx1_hdr* rx_time*}]
set_input_delay {*}$core_outside -max 500 $rx_inputs
set_input_delay {*}$core_outside -min 0 $rx_inputs
set_output_delay {*}$core_outside -max 500 [get_ports {rx0_ready rx1_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {rx0_ready rx1_ready}]

# Verdicts to RX DMA
set_input_delay {*}$core_outside -max 500 [get_ports {vd0_ready vd1_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {vd0_ready vd1_ready}]
set vd_outputs [get_ports {vd0_valid vd0_data* vd1_valid vd1_data*}]
set_output_delay {*}$core_outside -max 500 $vd_outputs
set_output_delay {*}$core_outside -min 0 $vd_outputs

# Descriptors to the TX scheduler
set_input_delay {*}$core_outside -max 720 [get_ports tx_ready]
set_input_delay {*}$core_outside -min 0 [get_ports tx_ready]
set_output_delay {*}$core_outside -max 720 [get_ports {tx_valid tx_desc*}]
set_output_delay {*}$core_outside -min 0 [get_ports {tx_valid tx_desc*}]

# Scan chains of clk_core, bits 11 to 0
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# CLK_FABRIC PORTS
set fabric_outside [budget_reference clk_fabric]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan chain of clk_fabric, bit 12
set_input_delay {*}$fabric_outside -max $scan_budget [get_ports {scan_in[12]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[12]}]
set_output_delay {*}$fabric_outside -max $scan_budget [get_ports {scan_out[12]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[12]}]

# CLOCK DOMAIN CROSSINGS
# The clocks are asynchronous. Each crossing below is bounded to one period of
# the capturing clock, measured without clock latency, and its hold check is cut.
set core_period [get_property [get_clocks clk_core] period]
set fabric_period [get_property [get_clocks clk_fabric] period]

# The AHB request is a level that a two-flop synchronizer brings into clk_core.
set request_first [get_pins u_regs.u_request_sync.sync_stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to $request_first
set_false_path -hold -from [get_clocks clk_fabric] -to $request_first

# Address, write flag and write data are held while the request is high, and
# the core captures them only after the synchronized request rises.
set held_access [get_cells {hold_address* hold_write* hold_wdata*}]
set_max_delay $core_period -ignore_clock_latency -from $held_access -to [get_clocks clk_core]
set_false_path -hold -from $held_access -to [get_clocks clk_core]

# The acknowledge and the core ready flag are levels that two-flop
# synchronizers bring into clk_fabric.
set fabric_first [get_pins {u_ahb.u_acknowledge_sync.sync_stage1*/D u_reset.u_core_ready_sync.sync_stage1*/D}]
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks clk_core] -to $fabric_first
set_false_path -hold -from [get_clocks clk_core] -to $fabric_first

# Read data and the error flag are held while the acknowledge is high, and the
# slave samples them only after the synchronized acknowledge rises.
set held_response [get_cells {core_rdata* core_error*}]
set_max_delay $fabric_period -ignore_clock_latency -from $held_response -to [get_clocks clk_fabric]
set_false_path -hold -from $held_response -to [get_clocks clk_fabric]

# RESET PINS
# Both reset pins are asynchronous. With test_mode low they reach only the
# first stages of their synchronizers, and with test_mode high they drive the
# internal resets for scan. Either way they are bounded to one core period.
# The input delays give their paths a launching clock, so that the bound
# below reaches the synchronizers' first stages.
set reset_pins [get_ports {rst_core_n rst_fabric_n}]
set_input_delay 0 -clock clk_core $reset_pins
set_input_delay 0 -clock clk_fabric -add_delay $reset_pins
set_max_delay $core_period -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
