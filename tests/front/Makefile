ROOT  := ../..
BUILD := $(ROOT)/build/front_tb
RTL   := $(ROOT)/rtl/ah_input_stage.sv $(ROOT)/rtl/ah_parser.sv $(ROOT)/rtl/ah_mask_align.sv
SEED  ?= 1

.PHONY: sim synth clean

sim: $(BUILD)/obj/Vah_front_tb
	$(BUILD)/obj/Vah_front_tb +verilator+seed+$(SEED) > $(BUILD)/sim.log 2>&1; \
	  status=$$?; cat $(BUILD)/sim.log; exit $$status

$(BUILD)/obj/Vah_front_tb: $(RTL) ah_front_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME \
	  --top-module ah_front_tb -Mdir $(BUILD)/obj $(RTL) ah_front_tb.sv

synth: $(RTL)
	mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -l $(BUILD)/synth.log -p "read_slang $(RTL); hierarchy -top ah_mask_align; \
	  chformal -remove; synth -top ah_mask_align -flatten; tee -o $(BUILD)/synth_stat.txt stat; \
	  design -reset; read_slang $(RTL); synth -top ah_input_stage; tee -o $(BUILD)/synth_stat_input.txt stat"

clean:
	rm -rf $(BUILD)
