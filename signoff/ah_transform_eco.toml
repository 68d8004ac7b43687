include = [
  "signoff/ah_transform.limits.toml",
  "$except",
]
design = "build/eco_$eco/src/design.json"

# Extraction, decks and the gate-level runs of a 55,000-cell block with fourteen SRAMs take several times the
# default time-outs.
patience = 4

# The ECO revision is the base with ECO 1 and then ECO 2 made on its released layout (make eco-revision). base names
# the released layout that it starts from (make signoff passes -D base=$(FINAL_VARIANT)). except names the frozen
# exceptions, all stages' by default; make check-eco-counts gives ECO 2 its own against ECO 1.
[vars]
eco = "both"
base = "eco_cap"
except = "build/flow_main/results/ihp-sg13g2/ah_transform/eco_$eco/frozen_except.toml"

[files]
synth = "build/eco_$eco/flow/results/ihp-sg13g2/ah_transform/base/1_2_yosys.v"
odb = "build/flow_main/results/ihp-sg13g2/ah_transform/eco_$eco/6_final.odb"
gds = "build/flow_main/results/ihp-sg13g2/ah_transform/eco_$eco/6_final.gds"

# FROZEN
# The except list is written by the ECO stage (eco/frozen_except.py): the cells of the base that the patch removed,
# and the new registers.
[frozen]
start = "build/flow_main/results/ihp-sg13g2/ah_transform/$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the patch builder removes base cells whose every load went to new logic, and each new register joins an existing clock leaf with room for it and an existing scan chain; no other base cell may move or go, and the tree itself stays as built"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/ah_transform.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ah_transform.shift.sdc"]

# CROSSINGS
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
scheme = "synchroniser"
from = ["u_reg_port.options_to_cpu"]
to = ["u_options_sync.*"]
reason = "CONTROL bit 0 (ECO 2) into the core domain; it changes only by a register write, and a packet in the parser at that time may take the old or the new value"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.ctrl_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "read_data_q in the RTL, named after the port that it drives in the netlist. The counter snapshot stays stable from before the acknowledge until the request falls, and the port loads it only on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan, and flow/scripts/scan_stitch.tcl stitches the eight chains after placement, before the clock tree; the ECO stage puts each new register into an existing chain"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, and bits 1 and 0 of reg_addr are ignored (interface specification, Register port)"

# BENCH
# Sign-off takes twelve runs of the design's bench, and the revision adds the ESN and exception runs. The two base
# runs that make room run here, so that coverage and mutants still count them.
[[extra_bench]]
top = "ah_transform_tb"
files = ["build/eco_$eco/src/tb/ah_ref_model_pkg.sv", "build/eco_$eco/src/tb/ah_transform_tb.sv"]
plusargs = ["+test=capacity +seed=20", "+test=queue +seed=21"]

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

# Scan ports in functional mode: a quarter of the core period, as the functional constraints give them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.77]
output_ns = [0.0, 1.77]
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

# TARGETS OF THE REVISION
# Late changes in the statement of work: at most 400 cells added or moved by each ECO. Sign-off compares the revision
# with the base, so it sees both ECOs together and can hold them only to twice that. make check-eco-counts holds each
# ECO to 400 on sign-off's frozen figures against its own start. Sign-off counts no antenna diode.
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 800

# 45 and 64-byte ESN packets back to back: 3 x 109 bytes in 101 cycles, the rate that the patched interface
# specification gives (Throughput), printed rounded down.
[[goal]]
figure = "bench_esn_short_bytes_per_kcycle"
min = 3237
