include = "signoff/ah_transform.limits.toml"
design = "design.json"

[files]
synth = "build/flow_main/results/ihp-sg13g2/ah_transform/base/1_2_yosys.v"
odb = "build/flow_main/results/ihp-sg13g2/ah_transform/base/6_final.odb"
gds = "build/flow_main/results/ihp-sg13g2/ah_transform/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/ah_transform.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ah_transform.shift.sdc"]

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "ctrl_rst_n"]
reason = "scan mode takes the reset pins past their synchronizers, straight to the flops, while the chains shift"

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
from = ["u_reg_cdc.read_data_q"]
to = ["u_reg_port.reg_rdata"]
reason = "the counter snapshot stays stable from before the acknowledge until the request falls, and the port loads it only on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan, and the chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["in_esn", "in_seq_high"]
reason = "reserved sideband for extended sequence numbers, read only after ECO 1"

[[allow]]
what = "unread_input"
names = ["scan_in"]
reason = "the chains are not stitched yet, so nothing reads the scan inputs"

[[allow]]
what = "constant_output"
names = ["scan_out"]
reason = "the chains are not stitched yet, so the RTL ties the scan outputs low"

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
