# CLOCKS
create_clock -name core_clk -period 7.09 [get_ports core_clk]
create_clock -name ctrl_clk -period 20.0 [get_ports ctrl_clk]

# MODE
# Test logic is idle in functional mode: the chains hold, the clock gates follow their enables and the resets pass
# their synchronizers. Shift mode times the other setting.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source flow/constraints/ah_transform.common.sdc
source flow/constraints/ah_transform.ports.sdc
