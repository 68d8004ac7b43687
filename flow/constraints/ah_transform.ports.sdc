source /opt/signoff/sdc.tcl

# PACKET INPUT
set core_outside [at_mean_arrival core_clk]
set packet_inputs [get_ports {in_valid in_data[*] in_sop in_eop in_last_bytes[*] in_sa_index[*] in_egress
                              in_l3_offset[*] in_esn in_seq_high[*]}]
set_input_delay {*}$core_outside -max 3.2 $packet_inputs
set_input_delay {*}$core_outside -min 0.0 $packet_inputs
set_output_delay {*}$core_outside -max 3.2 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports in_ready]

# PACKET OUTPUT
set packet_outputs [get_ports {out_valid out_data[*] out_sop out_eop out_last_bytes[*] out_status[*]}]
set_output_delay {*}$core_outside -max 3.5 $packet_outputs
set_output_delay {*}$core_outside -min 0.0 $packet_outputs
set_input_delay {*}$core_outside -max 3.5 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports out_ready]

# REGISTER PORT
set ctrl_outside [at_mean_arrival ctrl_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$ctrl_outside -max 8.0 $register_inputs
set_input_delay {*}$ctrl_outside -min 0.0 $register_inputs
set_output_delay {*}$ctrl_outside -max 8.0 $register_outputs
set_output_delay {*}$ctrl_outside -min 0.0 $register_outputs

# CLOCK CROSSINGS
# The clocks are asynchronous. Every path between them ends in a two-flop synchronizer or carries data that the
# handshake holds stable, so each is bounded by one period of the capturing clock and has no hold check.
set_max_delay [get_property [get_clocks ctrl_clk] period] -from [get_clocks core_clk] -to [get_clocks ctrl_clk] -ignore_clock_latency
set_max_delay [get_property [get_clocks core_clk] period] -from [get_clocks ctrl_clk] -to [get_clocks core_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks core_clk]

# RESETS
# The reset pins are asynchronous and enter only through ah_reset_sync, so each is bounded by one period of its own
# clock and has no hold check.
set_max_delay [get_property [get_clocks core_clk] period] -from [get_ports core_rst_n] -ignore_clock_latency
set_max_delay [get_property [get_clocks ctrl_clk] period] -from [get_ports ctrl_rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]
