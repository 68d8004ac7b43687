ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/reg_tb
KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL     := $(addprefix $(ROOT)/rtl/,ah_reg_port.sv ah_reg_cdc.sv ah_clock_gate.sv ah_reset_sync.sv)
BENCH   := $(CURDIR)/reg_tb.sv
SEEDS   := 1 2 3 4 5
THREADS := 2

# The kit's own model of the clock gate cell
CELLS_VERILATOR := $(KIT)/sg13g2_udp.v -v $(KIT)/sg13g2_stdcell.v
CELLS_ICARUS    := $(KIT)/sg13g2_udp.v -l $(KIT)/sg13g2_stdcell.v

VERILATOR_FLAGS := --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module reg_tb

.PHONY: sim sim-plain sim-metastable sim-icarus synth clean

sim: sim-plain sim-metastable sim-icarus

# Plain two-flop synchronizers
$(BUILD)/plain/Vreg_tb: $(RTL) $(ROOT)/rtl/ah_sync.sv $(BENCH)
	mkdir -p $(BUILD)/plain
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/plain $(RTL) $(ROOT)/rtl/ah_sync.sv $(BENCH) $(CELLS_VERILATOR) > $(BUILD)/plain/build.log 2>&1

# Synchronizers whose first stage resolves either way near the edge
$(BUILD)/metastable/Vreg_tb: $(RTL) $(CURDIR)/sync_model.sv $(BENCH)
	mkdir -p $(BUILD)/metastable
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/metastable $(RTL) $(CURDIR)/sync_model.sv $(BENCH) $(CELLS_VERILATOR) > $(BUILD)/metastable/build.log 2>&1

sim-plain sim-metastable: sim-%: $(BUILD)/%/Vreg_tb
	@for seed in $(SEEDS); do \
	  $(BUILD)/$*/Vreg_tb +verilator+seed+$$seed > $(BUILD)/$*/seed$$seed.log 2>&1 || { tail -30 $(BUILD)/$*/seed$$seed.log; exit 1; }; \
	  echo "$* seed $$seed: `grep -h '^reg_tb' $(BUILD)/$*/seed$$seed.log`"; \
	done

# Four-state run of the same bench
sim-icarus: $(RTL) $(ROOT)/rtl/ah_sync.sv $(BENCH)
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/reg_tb.vvp -s reg_tb $(RTL) $(ROOT)/rtl/ah_sync.sv $(BENCH) $(CELLS_ICARUS) \
	  2> $(BUILD)/icarus/build.log
	vvp -n $(BUILD)/icarus/reg_tb.vvp > $(BUILD)/icarus/run.log 2>&1 || { tail -30 $(BUILD)/icarus/run.log; exit 1; }
	@echo "icarus: `grep -h '^reg_tb' $(BUILD)/icarus/run.log`"

synth:
	mkdir -p $(BUILD)
	cd $(BUILD) && TMPDIR=/tmp yosys -q -c $(CURDIR)/synth.tcl -l $(BUILD)/synth.log

clean:
	rm -rf $(BUILD)
