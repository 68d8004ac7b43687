include = "signoff/ah_transform.limits.toml"
design = "design.json"

# Extraction, decks and the gate-level runs of a 55,000-cell block with fourteen SRAMs take several times the
# default time-outs.
patience = 4

# The released layout is a flow variant: base, the flow's routed block, or one of the timing ECO stage's sessions
# (make signoff passes -D layout=$(FINAL_VARIANT)).
[vars]
layout = "base"

[files]
synth = "build/flow_main/results/ihp-sg13g2/ah_transform/base/1_2_yosys.v"
odb = "build/flow_main/results/ihp-sg13g2/ah_transform/$layout/6_final.odb"
gds = "build/flow_main/results/ihp-sg13g2/ah_transform/$layout/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/ah_transform.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ah_transform.shift.sdc"]

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "ctrl_rst_n"]
reason = "each reset pin enters its own domain through ah_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.*"]
to = ["u_reg_cdc.captured_op_q", "u_reg_cdc.key_commit_sa", "u_reg_cdc.key_commit_keys"]
reason = "operation, SA and keys stay stable while the request is high, and the core captures them through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_req"]
to = ["u_reg_cdc.u_req_sync.*"]
reason = "register request into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.ack_q"]
to = ["u_reg_cdc.u_ack_sync.*"]
reason = "core acknowledge back into the register domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.*"]
to = ["u_reg_cdc.u_running_sync.*"]
reason = "core reset state into the register domain, for STATUS and the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.ctrl_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "read_data_q in the RTL, named after the port that it drives in the netlist. The counter snapshot stays stable from before the acknowledge until the request falls, and the port loads it only on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan, and flow/scripts/scan_stitch.tcl stitches the eight chains after placement, before the clock tree"

[[allow]]
what = "unread_input"
names = ["in_esn", "in_seq_high"]
reason = "reserved sideband for extended sequence numbers, read only after ECO 1"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, and bits 1 and 0 of reg_addr are ignored (interface specification, Register port)"

# Clocks and resets take the same driver and load as the other ports.
[[timing.port]]
name = ["core_clk", "ctrl_clk", "core_rst_n", "ctrl_rst_n"]
driver = "sg13g2_buf_4"
load_ff = 10

# The functional budgets hold in shift mode too, so that every port stays constrained there.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Coverage points that no input reaches at the specified clocks
[[coverage.exclude]]
module = "ah_reg_cdc"
text = ["if (key_commit_ready) begin"]
reason = "the key store raises commit_ready in the first cycle after the core reset ends, and CORE_COMMIT comes at least four cycles later (capture and three checks) on the same reset, so commit_ready is always high there"

[[coverage.exclude]]
module = "ah_reg_cdc"
text = ["if (request && !armed_q) begin"]
reason = "CORE_COMMIT needs the synchronized request high at four core edges in a row (capture and three checks), and this arm needs it low at the fifth. Only a ctrl reset drops a request early, and it does so at a ctrl_clk edge, so the request lasts whole 20 ns cycles. One cycle spans 2 or 3 core edges at 7.09 ns and two span at least 5, so exactly four never occurs at the specified clocks"

# Scan ports in functional mode: a quarter of the core period, as the functional constraints give them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.77]
output_ns = [0.0, 1.77]
driver = "sg13g2_buf_4"
load_ff = 10
