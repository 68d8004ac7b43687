# CORE CLOCK
create_clock -name core_clk -period 7.09 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORTS
# The engine's neighbours (dispatch, copy buffer) are not placed in this trial, so every
# port gets a flat 1 ns budget each way.
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 1.0 -clock core_clk $data_inputs
set_output_delay 1.0 -clock core_clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.01 [all_outputs]
