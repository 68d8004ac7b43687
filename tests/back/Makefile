ROOT      := $(abspath ../..)
BUILD     := $(ROOT)/build/back_tb
KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SEED      ?= 1
ENGINES   ?= 3

RTL       := $(addprefix $(ROOT)/rtl/,ah_copy_buffer.sv ah_packet_buffer.sv ah_key_store.sv \
               ah_dispatch.sv ah_splice.sv ah_round_robin.sv ah_sram_256x64.sv ah_clock_gate.sv)
KIT_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
KIT_CELLS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_LIB  := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
CELL_LIB  := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

BENCHES   := tb_buffers tb_back
PARAMS_tb_back := -Ptb_back.NUM_ENGINES=$(ENGINES)
UNITS     := ah_copy_buffer ah_packet_buffer ah_key_store ah_dispatch ah_splice

export TMPDIR := /tmp

.PHONY: all sim lint synth clean FORCE $(BENCHES)

all: lint sim synth

sim: $(BENCHES)

# SIMULATION
$(BENCHES): %: $(BUILD)/%.vvp
	cd $(BUILD) && vvp -n $*.vvp +seed=$(SEED) | tee $*.log
	grep -q "^PASS $*" $(BUILD)/$*.log
	! grep -q "ERROR" $(BUILD)/$*.log

$(BUILD)/%.vvp: %.sv $(RTL) FORCE | $(BUILD)
	iverilog -g2012 -DFUNCTIONAL $(PARAMS_$*) -s $* -o $@ $< $(RTL) $(KIT_MODELS) -l $(KIT_CELLS) 2> $(BUILD)/$*.compile.log
	! grep -v "ifnone with an edge-sensitive path\|constant selects in always_\* processes" $(BUILD)/$*.compile.log | grep -q .

# LINT
# checks_armed starts at 0 on purpose, for gate-level runs without a reset yet.
lint: | $(BUILD)
	for unit in $(UNITS); do \
	  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-PROCASSINIT -DFUNCTIONAL \
	    --top-module $$unit $(RTL) $(KIT_MODELS) -v $(KIT_CELLS) 2>&1 \
	    | grep "%Warning\|%Error" | grep -v "$(KIT)\|Exiting due to" ; \
	done > $(BUILD)/lint.log; true
	cat $(BUILD)/lint.log
	test ! -s $(BUILD)/lint.log

# SYNTHESIS
# Generic cells first, then the same netlist mapped to the kit's slow library.
synth: | $(BUILD)
	for unit in $(UNITS); do \
	  yosys -q -l $(BUILD)/synth_$$unit.log -p "read_liberty -lib $(SRAM_LIB); read_liberty -lib $(CELL_LIB); \
	    read_slang --top $$unit $(RTL); synth -top $$unit -flatten; tee -o $(BUILD)/synth_$$unit.stat stat; \
	    dfflibmap -liberty $(CELL_LIB); abc -D 7090 -liberty $(CELL_LIB); opt_clean; \
	    tee -o $(BUILD)/mapped_$$unit.stat stat -liberty $(CELL_LIB)" || exit 1; \
	done
	grep -H "cells$$" $(BUILD)/synth_*.stat $(BUILD)/mapped_*.stat

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)

FORCE:
