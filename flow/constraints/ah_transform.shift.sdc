# CLOCKS
# The tester shifts both domains at 25 MHz, on clocks that are still asynchronous to each other.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ctrl_clk -period 40.0 [get_ports ctrl_clk]

# MODE
# Shift: every flop takes its scan input, the clock gates are open and the reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source flow/constraints/ah_transform.common.sdc
source flow/constraints/ah_transform.ports.sdc

# SCAN PORTS
# Chains 0 to 6 shift on core_clk and chain 7 on ctrl_clk.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 10.0 $scan_core_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_core_inputs
set_output_delay {*}$core_outside -max 10.0 $scan_core_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_core_outputs
set_input_delay {*}$ctrl_outside -max 10.0 [get_ports scan_in[7]]
set_input_delay {*}$ctrl_outside -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$ctrl_outside -max 10.0 [get_ports scan_out[7]]
set_output_delay {*}$ctrl_outside -min 0.0 [get_ports scan_out[7]]
