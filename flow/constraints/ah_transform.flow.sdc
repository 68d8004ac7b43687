# CLOCKS
create_clock -name core_clk -period 7.09 [get_ports core_clk]
create_clock -name ctrl_clk -period 20.0 [get_ports ctrl_clk]

# MODE
# The flow leaves scan_en free so that repair sees the shift paths too, hold above all. The reset bypass is
# held off, since it reaches the flops only while scan_en blocks their functional input.
set_case_analysis 0 [get_ports scan_mode]

source flow/constraints/ah_transform.common.sdc
source flow/constraints/ah_transform.ports.sdc

# SCAN PORTS
# Shift mode gives these ports a quarter of its 40 ns period. The flow times them at the same share of the core
# period, which is stricter for setup and the same for hold.
set scan_budget [expr {0.25 * [get_property [get_clocks core_clk] period]}]
set scan_core_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $scan_budget $scan_core_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_core_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_core_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_core_outputs
set_input_delay {*}$ctrl_outside -max $scan_budget [get_ports scan_in[7]]
set_input_delay {*}$ctrl_outside -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$ctrl_outside -max $scan_budget [get_ports scan_out[7]]
set_output_delay {*}$ctrl_outside -min 0.0 [get_ports scan_out[7]]
