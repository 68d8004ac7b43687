# ECO PATCHES
# ECO picks the revision: base (no patch), 1, 2 or both. Each build works on its own patched copy of the sources
# under build/eco_NAME, so rtl/, tb/ and doc/ stay as frozen.
ECO ?= both
ECO_PATCHES_base =
ECO_PATCHES_1    = eco/eco1.patch
ECO_PATCHES_2    = eco/eco2.patch
ECO_PATCHES_both = eco/eco1.patch eco/eco2.patch
ECO_PATCHES      = $(ECO_PATCHES_$(ECO))
ECO_HOME         = $(CURDIR)/build/eco_$(ECO)
ECO_SRC          = $(ECO_HOME)/src
ECO_NETLIST      = $(ECO_HOME)/flow/results/ihp-sg13g2/ah_transform/base/1_2_yosys.v
ECO_BASE_NETLIST ?= $(CURDIR)/build/eco_base/flow/results/ihp-sg13g2/ah_transform/base/1_2_yosys.v
COUNT_LIBS       = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(SRAM)_slow_1p08V_125C.lib

ifeq ($(filter $(ECO),base 1 2 both),)
$(error ECO must be base, 1, 2 or both, not $(ECO))
endif

.PHONY: eco-source eco-synth eco-count eco-bench test-eco-count

# Sign-off's design JSON of the revision names the patched copy and adds the ECO's bench runs. Sign-off takes twelve
# runs, so the base runs that make room go to [[extra_bench]] in the revision's configuration.
ESN_RUN       = +test=esn +seed=22
EXCEPTION_RUN = +test=exception +seed=23
ECO_DESIGN_base =
ECO_DESIGN_1    = --run '$(ESN_RUN)' --aside '+test=queue +seed=21'
ECO_DESIGN_2    = --run '$(EXCEPTION_RUN)' --aside '+test=queue +seed=21'
ECO_DESIGN_both = --run '$(ESN_RUN)' --run '$(EXCEPTION_RUN)' --aside '+test=capacity +seed=20' \
	--aside '+test=queue +seed=21'

eco-source:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb doc $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; \
	done
	! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .
	$(PYTHON_EXE) eco/design_json.py --source design.json --copy build/eco_$(ECO)/src $(ECO_DESIGN_$(ECO)) \
		--out $(ECO_SRC)/design.json

# SYNTHESIS
# The same ORFS synthesis as the base, reading the patched copy of rtl/.
eco-synth: eco-source
	$(MAKE) --no-print-directory synth WORK_HOME=$(ECO_HOME)/flow RTL_DIR=$(ECO_SRC)/rtl

# CELL COUNT
# The patched netlist against the base one, made by ECO=base, or any netlist given as ECO_BASE_NETLIST.
eco-count:
	$(PYTHON_EXE) eco/count_cells.py $(addprefix --liberty ,$(COUNT_LIBS)) --base $(ECO_BASE_NETLIST) \
		--patched $(ECO_NETLIST) --work $(ECO_HOME)/count > $(ECO_HOME)/count.txt
	cat $(ECO_HOME)/count.txt

test-eco-count:
	tests/cases/eco_count/run.sh $(COUNT_LIBS)

# BENCH ON THE PATCHED COPY
# Verilator as the sign-off command builds the top-level bench, with the kit's SRAM model. ECO_RUNS lists the runs.
KIT_REF   = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_BENCH = $(ECO_HOME)/bench
ECO_BENCH_JOBS ?= 2
ECO_RUNS ?= +test=model;+test=egress +seed=11;+test=ingress +seed=12;+test=registers +seed=13;+test=reset_core +seed=14;+test=reset_ctrl +seed=15;+test=reset_both +seed=16;+test=workload +seed=17;+test=long_short +seed=18;+test=short +seed=19;+test=capacity +seed=20;+test=queue +seed=21

eco-bench: eco-source
	rm -rf $(ECO_BENCH)
	mkdir -p $(ECO_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j $(ECO_BENCH_JOBS) --x-initial unique --x-assign unique \
		--Mdir $(ECO_BENCH)/obj --top-module ah_transform_tb -o bench \
		$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
		$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		eco/bench_cells.sv $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) $(addprefix $(ECO_SRC)/,$(shell $(PYTHON_EXE) -c \
		'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')) \
		> $(ECO_BENCH)/build.log 2>&1 || { tail -n 30 $(ECO_BENCH)/build.log; exit 1; }
	eco/run_bench.sh $(ECO_BENCH) '$(ECO_RUNS)'

# ECO ON THE ROUTED DATABASE
# eco_apply.tcl takes the patched synthesis (make eco-synth first) into a copy of the routed database it starts from:
# the released base layout (FINAL_RESULTS, the variant that make layout releases) for ECO 1 and ECO 2 alone, ECO 1's
# for both. It writes 6_1_fill.odb of the flow variant eco_NAME, and eco-final then makes the final reports and the
# GDS from it, as eco-timing-final does.
ECO_START_1        = $(FINAL_RESULTS)/6_final.odb
ECO_START_2        = $(FINAL_RESULTS)/6_final.odb
ECO_START_both     = $(WORK_HOME)/results/ihp-sg13g2/ah_transform/eco_1/6_final.odb
# Named apart from the timing stage's ECO_START_ODB, which the Makefile sets first to the flow's routed block.
ECO_PATCH_START   ?= $(ECO_START_$(ECO))
ECO_PATCH_START_SDC ?= $(ECO_PATCH_START:.odb=.sdc)
ECO_VARIANT        = eco_$(ECO)
ECO_RESULTS        = $(WORK_HOME)/results/ihp-sg13g2/ah_transform/$(ECO_VARIANT)
ECO_STAGES_1       = eco_1
ECO_STAGES_2       = eco_2
ECO_STAGES_both    = eco_1 eco_both
ECO_LOGS           = $(WORK_HOME)/logs/ihp-sg13g2/ah_transform/$(ECO_VARIANT)
ECO_ANTENNA_ROUNDS ?= 2
ECO_REPAIR         ?= 1
# A routed-again net whose global-route guides run longer than twice its pins' half-perimeter plus 50 um is routed
# inside its pins' box instead (eco_apply.tcl, DIRECT GUIDES). Empty leaves the global route's guides.
ECO_DETOUR_RATIO    ?= 2
ECO_DETOUR_SLACK_UM ?= 50
# Timing of the new logic (eco_apply.tcl, TIMING OF THE NEW LOGIC): the nets that the ECO leaves read the start's
# extraction (ECO_REPAIR_SPEF, empty for the placement estimate on every net), each new or changed net's driver on a
# failing path with a slew over ECO_NEW_WEAK_SLEW ns gets an ECO_NEW_WEAK_BUFFER after it (empty for none), and with
# ECO_REPAIR_AFTER_PLACE set the new cells are sized again on their legal places. On the release, ECO 1's setup on
# the placed estimate went from -1.122 ns without them to -0.296 ns with them, for two more cells
# (runs/eco_revision_tenth.rst).
ECO_REPAIR_SPEF        ?= $(ECO_PATCH_START:.odb=.spef)
ECO_NEW_WEAK_SLEW      ?= 0.6
ECO_NEW_WEAK_BUFFER    ?= sg13g2_buf_8
# Any driver of a new or changed net over this slew at slow (70% of the 2.507 ns limit, on the estimate scaled by
# ECO_ESTIMATE_CAP_FACTOR) gets the same buffer. At 1.5 ns on the scaled estimate, ECO 1 took 95 of them, mostly
# registers of the descriptor between 1.5 and 1.9 ns, and went over the 400 cells (runs/eco_revision_eleventh.rst).
ECO_NEW_LIMIT_SLEW     ?= 1.75
ECO_REPAIR_AFTER_PLACE ?= 1
# New loads on nets of the start (eco_apply.tcl, NEW LOADS ON START NETS): where the start's driver has under
# ECO_ISOLATE_SLACK ns at slow on the estimate and a new load lies over ECO_ISOLATE_MIN_UM away, the new loads go
# behind an ECO_ISOLATE_BUFFER of their own beside the driver. Empty ECO_ISOLATE_SLACK leaves them on the net. The
# slack covers the 0.54 ns by which ECO 1's worst path read worse routed than placed (runs/eco_revision_eleventh.rst).
ECO_ISOLATE_SLACK      ?= 0.5
ECO_ISOLATE_MIN_UM     ?= 50
ECO_ISOLATE_BUFFER     ?= sg13g2_buf_4
# The estimate's wire capacitance of new and changed nets, on top of sign-off's slow-corner scale: routed, ECO 1's
# own nets read about 13% over their estimate (runs/eco_revision_tenth.rst).
ECO_ESTIMATE_CAP_FACTOR ?= 1.13
# The state registers that synthesis recodes, which the stage's buffers leave alone (eco/fsm_registers.py).
ECO_STATE_FILE = $(ECO_HOME)/state_registers.txt
ECO_STATE_CELLS = eco/bench_cells.sv $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
.PHONY: eco-state-registers
eco-state-registers:
	test -f $(ECO_SRC)/design.json
	$(PYTHON_EXE) eco/fsm_registers.py --design $(ECO_SRC)/design.json --out $(ECO_STATE_FILE) \
		$(addprefix --cells ,$(ECO_STATE_CELLS))

ECO_APPLY_ENV = ECO_STATE_REGISTERS=$(ECO_STATE_FILE) \
	ECO_DETOUR_RATIO=$(ECO_DETOUR_RATIO) ECO_DETOUR_SLACK_UM=$(ECO_DETOUR_SLACK_UM) \
	ECO_REPAIR_SPEF=$(ECO_REPAIR_SPEF) ECO_NEW_WEAK_SLEW=$(ECO_NEW_WEAK_SLEW) \
	ECO_NEW_WEAK_BUFFER=$(ECO_NEW_WEAK_BUFFER) ECO_NEW_LIMIT_SLEW=$(ECO_NEW_LIMIT_SLEW) \
	ECO_REPAIR_AFTER_PLACE=$(ECO_REPAIR_AFTER_PLACE) ECO_ISOLATE_SLACK=$(ECO_ISOLATE_SLACK) \
	ECO_ISOLATE_MIN_UM=$(ECO_ISOLATE_MIN_UM) ECO_ISOLATE_BUFFER=$(ECO_ISOLATE_BUFFER) \
	ECO_ESTIMATE_CAP_FACTOR=$(ECO_ESTIMATE_CAP_FACTOR)

.PHONY: eco-apply eco-patch eco-placed eco-final eco-report eco-layout test-eco-patch test-eco-exact
eco-apply:
	test -f $(ECO_PATCH_START) -a -f $(ECO_PATCH_START_SDC) -a -f $(ECO_NETLIST)
	$(MAKE) --no-print-directory eco-state-registers
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	ECO_ODB=$(ECO_PATCH_START) ECO_SDC=$(ECO_PATCH_START_SDC) ECO_NETLIST=$(ECO_NETLIST) ECO_PREFIX=$(ECO_VARIANT) \
	ECO_RESULTS=$(ECO_RESULTS) ECO_WORK=$(ECO_HOME)/apply ECO_LIBS="$(COUNT_LIBS)" PYTHON_EXE=$(PYTHON_EXE) \
	ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) ECO_REPAIR=$(ECO_REPAIR) \
	ECO_TIMING_SDC=$(ECO_REPORT_SDC) $(ECO_APPLY_ENV) \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/eco_apply.tcl \
		> $(ECO_LOGS)/eco_apply.log 2>&1 || { tail -n 30 $(ECO_LOGS)/eco_apply.log; exit 1; }
	grep -E '^(STEP|ECO cells|cells added|scan:|Nets to route|Direct guides|Antenna nets|edited netlist|registers of|proof:|check:)' \
		$(ECO_LOGS)/eco_apply.log
	$(PYTHON_EXE) eco/frozen_except.py --out $(ECO_RESULTS)/frozen_except.toml \
		$(foreach stage,$(ECO_STAGES_$(ECO)),$(WORK_HOME)/results/ihp-sg13g2/ah_transform/$(stage)/eco_changes.txt)

# A run of eco-apply that stopped after its detailed route, taken up from the routed database that it wrote
# ($(ECO_HOME)/apply/routed.odb): antenna repair, fill and the written database (eco/eco_resume.tcl). The start's
# antenna report and fill masters are written first where the earlier run left none. Then make eco-reroute,
# eco-final and eco-report as in eco-layout.
.PHONY: eco-resume
eco-resume:
	test -f $(ECO_HOME)/apply/routed.odb -a -f $(ECO_RESULTS)/eco_changes.txt -a -f $(ECO_PATCH_START)
	mkdir -p $(ECO_LOGS)
	if [ ! -f $(ECO_HOME)/apply/antenna_start.rpt -o ! -f $(ECO_HOME)/apply/fill_masters.txt ]; then \
		ECO_START_FACTS=1 ECO_ODB=$(ECO_PATCH_START) ECO_RESULTS=$(ECO_RESULTS) ECO_WORK=$(ECO_HOME)/apply \
		ECO_LIBS="$(COUNT_LIBS)" openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/eco_apply.tcl \
			> $(ECO_LOGS)/eco_start_facts.log 2>&1 || { tail -n 30 $(ECO_LOGS)/eco_start_facts.log; exit 1; }; \
	fi
	ECO_ODB=$(ECO_HOME)/apply/routed.odb ECO_SDC=$(ECO_PATCH_START_SDC) ECO_PREFIX=$(ECO_VARIANT) \
	ECO_RESULTS=$(ECO_RESULTS) ECO_WORK=$(ECO_HOME)/apply ECO_LIBS="$(COUNT_LIBS)" \
	ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) $(ECO_APPLY_ENV) \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) eco/eco_resume.tcl \
		> $(ECO_LOGS)/eco_resume.log 2>&1 || { tail -n 30 $(ECO_LOGS)/eco_resume.log; exit 1; }
	grep -E '^(STEP|Antenna)' $(ECO_LOGS)/eco_resume.log
	$(PYTHON_EXE) eco/frozen_except.py --out $(ECO_RESULTS)/frozen_except.toml \
		$(foreach stage,$(ECO_STAGES_$(ECO)),$(WORK_HOME)/results/ihp-sg13g2/ah_transform/$(stage)/eco_changes.txt)

# Violations that the router leaves after its last round: their nets, and every net on a cell within
# ECO_REROUTE_HALO_UM of them, are routed again on the written database, before eco-final. The newest router report
# counts.
ECO_REROUTE_HALO_UM ?= 5
.PHONY: eco-reroute
eco-reroute:
	report=$$(ls -t $(ECO_RESULTS)/5_route_drc_eco*.rpt | head -n 1); \
	if grep -q '^violation type' $$report; then \
		ECO_RESULTS=$(ECO_RESULTS) ECO_DRC_REPORT=$$report ECO_REROUTE_HALO_UM=$(ECO_REROUTE_HALO_UM) \
		ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
			flow/scripts/eco_reroute.tcl > $(ECO_LOGS)/eco_reroute.log 2>&1 \
			|| { tail -n 30 $(ECO_LOGS)/eco_reroute.log; exit 1; }; \
		grep -E '^(STEP|Violations|Nets routed|Router violations|Antenna)' $(ECO_LOGS)/eco_reroute.log; \
	else \
		echo "no router violations in $$report"; \
	fi

# The patch alone, worked out on the start database without changing it.
eco-patch:
	test -f $(ECO_PATCH_START) -a -f $(ECO_NETLIST)
	mkdir -p $(ECO_LOGS)
	ECO_PATCH_ONLY=1 ECO_ODB=$(ECO_PATCH_START) ECO_NETLIST=$(ECO_NETLIST) ECO_PREFIX=$(ECO_VARIANT) \
	ECO_RESULTS=$(ECO_RESULTS) ECO_WORK=$(ECO_HOME)/patch ECO_LIBS="$(COUNT_LIBS)" PYTHON_EXE=$(PYTHON_EXE) \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/eco_apply.tcl \
		> $(ECO_LOGS)/eco_patch.log 2>&1 || { tail -n 30 $(ECO_LOGS)/eco_patch.log; exit 1; }
	grep -E '^(STEP|cells added|scan:|registers of|proof:|check:|edited netlist)' $(ECO_LOGS)/eco_patch.log

# The patch applied and placed on the start database, with setup on the placement estimate, without routing.
eco-placed:
	test -f $(ECO_PATCH_START) -a -f $(ECO_PATCH_START_SDC) -a -f $(ECO_NETLIST)
	$(MAKE) --no-print-directory eco-state-registers
	mkdir -p $(ECO_LOGS)
	ECO_PLACED_TIMING=1 ECO_REPAIR=$(ECO_REPAIR) ECO_TIMING_SDC=$(ECO_REPORT_SDC) $(ECO_APPLY_ENV) \
	ECO_ODB=$(ECO_PATCH_START) ECO_SDC=$(ECO_PATCH_START_SDC) ECO_NETLIST=$(ECO_NETLIST) \
	ECO_PREFIX=$(ECO_VARIANT) ECO_RESULTS=$(ECO_HOME)/placed ECO_WORK=$(ECO_HOME)/placed ECO_LIBS="$(COUNT_LIBS)" \
	PYTHON_EXE=$(PYTHON_EXE) openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/eco_apply.tcl \
		> $(ECO_LOGS)/eco_placed.log 2>&1 || { tail -n 30 $(ECO_LOGS)/eco_placed.log; exit 1; }
	grep -E -A2 "^(STEP|cells|buffers|edited netlist|PLACED)" $(ECO_LOGS)/eco_placed.log

# The patch applied, placed and globally routed on the start database, with the direct guides counted, without
# detailed routing.
.PHONY: eco-guides
eco-guides:
	test -f $(ECO_PATCH_START) -a -f $(ECO_PATCH_START_SDC) -a -f $(ECO_NETLIST)
	$(MAKE) --no-print-directory eco-state-registers
	mkdir -p $(ECO_LOGS)
	ECO_GUIDES_ONLY=1 ECO_REPAIR=$(ECO_REPAIR) ECO_TIMING_SDC=$(ECO_REPORT_SDC) $(ECO_APPLY_ENV) \
	ECO_ODB=$(ECO_PATCH_START) ECO_SDC=$(ECO_PATCH_START_SDC) ECO_NETLIST=$(ECO_NETLIST) \
	ECO_PREFIX=$(ECO_VARIANT) ECO_RESULTS=$(ECO_HOME)/guides ECO_WORK=$(ECO_HOME)/guides ECO_LIBS="$(COUNT_LIBS)" \
	PYTHON_EXE=$(PYTHON_EXE) openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/eco_apply.tcl \
		> $(ECO_LOGS)/eco_guides.log 2>&1 || { tail -n 30 $(ECO_LOGS)/eco_guides.log; exit 1; }
	grep -E "^(STEP|ECO cells|Nets to route|Direct guides)" $(ECO_LOGS)/eco_guides.log

# The final report writes no 6_final.sdc, and ECO 2 on ECO 1 starts from it.
eco-final: $(SRAM_LIBS)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# Setup and hold of the final database at slow and fast, on the final report's extraction scaled per corner as
# sign-off scales it. On the released base this reads sign-off's figures (-0.971 ns setup at slow, -0.018 ns hold at
# fast).
ECO_REPORT_SDC ?= flow/constraints/ah_transform.func.sdc
eco-report: $(SRAM_LIBS)
	REPORT_ODB=$(ECO_RESULTS)/6_final.odb REPORT_SPEF=$(ECO_RESULTS)/6_final.spef REPORT_SDC=$(ECO_REPORT_SDC) \
	REPORT_WORK=$(ECO_RESULTS) REPORT_SLOW_LIBS="$(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB_slow)" \
	REPORT_FAST_LIBS="$(PLATFORM_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB_fast)" \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/eco_report.tcl \
		> $(ECO_LOGS)/eco_report.log 2>&1 || { tail -n 30 $(ECO_LOGS)/eco_report.log; exit 1; }
	grep -A6 '^TIMING' $(ECO_LOGS)/eco_report.log

test-eco-patch:
	tests/cases/eco_patch/run.sh $(word 1,$(COUNT_LIBS))

.PHONY: test-eco-antennas
test-eco-antennas:
	tests/cases/eco_antennas/run.sh

.PHONY: test-fixed-wires test-fsm-registers
test-fixed-wires:
	tests/cases/fixed_wires/run.sh

test-fsm-registers:
	tests/cases/fsm_registers/run.sh

.PHONY: test-spef-without
test-spef-without:
	tests/cases/spef_without/run.sh

test-eco-exact:
	tests/cases/eco_exact/run.sh $(word 1,$(COUNT_LIBS))

# The router's leftover violations are routed again (make eco-reroute) before the final report: ECO 2 on the release
# left 8 (6 shorts), and sign-off's lvs check found one of them as a short between two nets (runs/eco_revision_tenth.rst).
# For each ECO named in ECO_SIZE_PATHS (none by default), the path sizing step (make eco-size-paths) follows and writes
# its block back in place of the ECO's own, keeping that as 6_final_presize.*. On the revision it took setup at slow
# from -0.293 to -0.122 ns on the estimate with 41 sizes, but the route of their 89 nets detoured nine nets of the
# aligner by 0.05 to 0.34 pF and the routed block read -4.184 ns (runs/eco_revision_eleventh.rst), so it is left out.
# For each ECO named in ECO_PORT_HOLD, the same step follows with no size (SIZE_MAX_CELLS=0), for its delay cells
# after the input ports alone: on ECO 2 these take the hold of ECO 1's port in_seq_high (-0.030 ns at fast at
# sign-off on the eleventh pass's revision) up by one delay cell a port (runs/eco_revision_twelfth.rst).
ECO_SIZE_PATHS ?=
ECO_PORT_HOLD  ?= both
eco-layout: eco-synth
	$(MAKE) --no-print-directory eco-apply
	$(MAKE) --no-print-directory eco-reroute
	$(MAKE) --no-print-directory eco-final
	$(MAKE) --no-print-directory eco-report
	$(if $(filter $(ECO),$(ECO_SIZE_PATHS)),$(MAKE) --no-print-directory eco-size-paths SIZE_VARIANT=$(ECO_VARIANT))
	$(if $(filter $(ECO),$(filter-out $(ECO_SIZE_PATHS),$(ECO_PORT_HOLD))),$(MAKE) --no-print-directory \
		eco-size-paths SIZE_VARIANT=$(ECO_VARIANT) SIZE_MAX_CELLS=0)

# PATH SIZING
# Larger sizes for cells on the failing setup paths at slow, and for drivers over their slew or capacitance limit, on
# an ECO's final block, each only where the larger cell fits beside it without moving it, so that the ECO adds and
# moves no cell more (eco/eco_size_paths.tcl); the resized cells' nets routed again, antennas, the final report, GDS
# and make eco-report. SIZE_FROM_VARIANT is the block sized (eco_$(ECO) by default) and SIZE_VARIANT the variant
# written: the same name writes the result back, keeping the block before it as 6_final_presize.*; another name is a
# trial. On ECO 1 of the eleventh pass, one size (u_mask_align/fanout14303 at buf_4) took the estimate from -0.387 to
# -0.232 ns (runs/eco_revision_eleventh.rst).
SIZE_TARGET_NS     ?= 0.05
SIZE_MAX_CELLS     ?= 150
SIZE_HOLD_FLOOR_NS ?= 0.02
# A delay cell after each input port from which a register pin's hold at fast reads under this figure on the
# estimate (empty for none): the flow's session, with both corners loaded, reads these paths about 0.09 ns kinder than
# sign-off (in_seq_high[30]: +0.062 ns here, -0.030 ns at sign-off; runs/eco_revision_twelfth.rst), so 0.15 ns here
# leaves about 0.06 ns at sign-off.
SIZE_HOLD_PORT_NS  ?= 0.15
SIZE_FROM_VARIANT  ?= $(ECO_VARIANT)
SIZE_VARIANT       ?= $(SIZE_FROM_VARIANT)
SIZE_FROM_RESULTS   = $(WORK_HOME)/results/ihp-sg13g2/ah_transform/$(SIZE_FROM_VARIANT)
SIZE_RESULTS        = $(WORK_HOME)/results/ihp-sg13g2/ah_transform/$(SIZE_VARIANT)
SIZE_LOGS           = $(WORK_HOME)/logs/ihp-sg13g2/ah_transform/$(SIZE_VARIANT)
SIZE_INPUT          = $(if $(filter $(SIZE_VARIANT),$(SIZE_FROM_VARIANT)),6_final_presize,6_final)
.PHONY: eco-size-paths
eco-size-paths: $(SRAM_LIBS)
	test -f $(SIZE_FROM_RESULTS)/6_final.odb -a -f $(SIZE_FROM_RESULTS)/6_final.spef -a -f $(SIZE_FROM_RESULTS)/6_final.sdc
	mkdir -p $(SIZE_RESULTS) $(SIZE_LOGS)
	if [ "$(SIZE_INPUT)" = 6_final_presize ]; then \
		for ext in odb spef sdc; do cp $(SIZE_FROM_RESULTS)/6_final.$$ext $(SIZE_FROM_RESULTS)/6_final_presize.$$ext; done; \
	fi
	SIZE_ODB=$(SIZE_FROM_RESULTS)/$(SIZE_INPUT).odb SIZE_SPEF=$(SIZE_FROM_RESULTS)/$(SIZE_INPUT).spef \
	SIZE_SDC=$(ECO_REPORT_SDC) ECO_SDC=$(SIZE_FROM_RESULTS)/$(SIZE_INPUT).sdc \
	SIZE_SLOW_LIBS="$(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB_slow)" \
	SIZE_FAST_LIBS="$(PLATFORM_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB_fast)" \
	SIZE_TARGET_NS=$(SIZE_TARGET_NS) SIZE_MAX_CELLS=$(SIZE_MAX_CELLS) SIZE_HOLD_FLOOR_NS=$(SIZE_HOLD_FLOOR_NS) \
	SIZE_HOLD_PORT_NS=$(SIZE_HOLD_PORT_NS) \
	ECO_RESULTS=$(SIZE_RESULTS) ECO_WORK=$(CURDIR)/build/size_$(SIZE_VARIANT) ECO_PREFIX=$(SIZE_VARIANT)_sized \
	ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	ECO_DETOUR_RATIO=$(ECO_DETOUR_RATIO) ECO_DETOUR_SLACK_UM=$(ECO_DETOUR_SLACK_UM) \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) eco/eco_size_paths.tcl \
		> $(SIZE_LOGS)/eco_size_paths.log 2>&1 || { tail -n 30 $(SIZE_LOGS)/eco_size_paths.log; exit 1; }
	grep -E '^(STEP|Path sizing|Nets to route|Direct guides|Antenna)' $(SIZE_LOGS)/eco_size_paths.log
	$(MAKE) --no-print-directory eco-reroute ECO_RESULTS=$(SIZE_RESULTS) ECO_LOGS=$(SIZE_LOGS)
	$(ORFS) FLOW_VARIANT=$(SIZE_VARIANT) do-6_report do-gds
	cp $(SIZE_RESULTS)/6_1_fill.sdc $(SIZE_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory eco-report ECO_RESULTS=$(SIZE_RESULTS) ECO_LOGS=$(SIZE_LOGS)

# REVISION TIMING
# A session of the timing ECO stage on the revision's final block (variant eco_both), written back to the same
# variant, then antennas and the final report: setup repair by sizes and pin swaps, a buffer after each weak driver on
# a failing path, hold repair and the sizing of drivers at their capacitance limit. The frozen check lets no start cell
# move and the clock tree stay as built, so a resized cell that the legalization would move keeps its old size and
# place (ECO_KEEP_PLACES), and no clock step runs. Its buffers would count as ECO 2's cells, since make
# check-eco-counts compares eco_both with eco_1. A trial, not yet part of make eco-revision.
ECO_REVISION_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/ah_transform/eco_both
# The variant written; another name than eco_both leaves the revision as ECO 2 left it, for a trial.
ECO_REVISION_TIMING_VARIANT ?= eco_both
ECO_REVISION_TIMING_RESULTS  = $(WORK_HOME)/results/ihp-sg13g2/ah_transform/$(ECO_REVISION_TIMING_VARIANT)
ECO_REVISION_TIMING_SETTINGS = ECO_TIMING_VARIANT=$(ECO_REVISION_TIMING_VARIANT) \
	ECO_START_ODB=$(ECO_REVISION_RESULTS)/6_final_patched.odb ECO_SPEF=$(ECO_REVISION_RESULTS)/6_final_patched.spef \
	ECO_TIMING_ROUNDS=1 ECO_ESTIMATE_CHANGED=placement \
	ECO_LAYER_RC_FITTED=1 ECO_REPAIR_DESIGN=0 ECO_SETUP_SEQUENCE=sizeup,swap ECO_LONG_NET_ROUNDS=0 \
	ECO_WEAK_DRIVER_SLEW=1.0 ECO_CLOCK_SINK_SLEW= ECO_BALANCE_CLOCKS= ECO_USEFUL_SKEW=0 ECO_SRAM_CLOCK_SPREAD= \
	ECO_SIZE_DRIVER_ROUNDS=2 ECO_SIZE_DRIVER_NEAR=0.995 ECO_SIZE_DRIVERS_LAST=1 ECO_KEEP_GUIDES=1 \
	ECO_KEEP_PLACES=1 ECO_TIMING_DETOUR_RATIO=$(ECO_DETOUR_RATIO) ECO_TIMING_DETOUR_SLACK_UM=$(ECO_DETOUR_SLACK_UM)
.PHONY: eco-revision-timing
eco-revision-timing:
	cp $(ECO_REVISION_RESULTS)/6_final.odb $(ECO_REVISION_RESULTS)/6_final_patched.odb
	cp $(ECO_REVISION_RESULTS)/6_final.spef $(ECO_REVISION_RESULTS)/6_final_patched.spef
	$(MAKE) --no-print-directory eco-timing $(ECO_REVISION_TIMING_SETTINGS)
	$(MAKE) --no-print-directory eco-antenna $(ECO_REVISION_TIMING_SETTINGS)
	$(MAKE) --no-print-directory eco-timing-final $(ECO_REVISION_TIMING_SETTINGS)
	$(MAKE) --no-print-directory eco-report ECO=both ECO_RESULTS=$(ECO_REVISION_TIMING_RESULTS) \
		ECO_LOGS=$(WORK_HOME)/logs/ihp-sg13g2/ah_transform/$(ECO_REVISION_TIMING_VARIANT)

# The ECO revision: ECO 1 on the released base, then ECO 2 on ECO 1 (variant eco_both). The timing session above is
# not part of it: its four trials read worse once routed than the revision they started from, or did not route
# (runs/eco_revision_ninth.rst).
# It runs as a chain of two stages after the layout's last one (flow/stages.mk), on the layout's inputs and the ECO
# patches, the bench, the specification (doc/interface.rst, which the revision's design description names) and the
# design description that its copies take. The other documents are copied and patched, but nothing in the stage reads
# them, so they are not among its inputs; CI applies the patches to the present documents (make eco-source), so that a
# change there that breaks a patch fails at once.
ECO_INPUTS = Makefile flow rtl eco tb doc/interface.rst design.json
.PHONY: eco-revision eco-revision-stages
eco-revision:
	key=$$($(call STAGE_KEY_OF,$(ECO_INPUTS))) || exit 1; \
	$(MAKE) --no-print-directory eco-revision-stages STAGE_KEY=$$key

eco-revision-stages:
	$(call RUN_STAGE,eco_1,$(LAYOUT_LAST_STAGE),eco-layout ECO=1)
	$(call RUN_STAGE,eco_both,eco_1,eco-layout ECO=both)

# The ECO revision's part of make signoff: built from the released base, then its own sign-off configuration, the
# count of each ECO and the revision's views.
.PHONY: signoff-eco
signoff-eco:
	$(MAKE) --no-print-directory eco-revision
	status=0; \
	signoff run signoff/ah_transform_eco.toml -D base=$(FINAL_VARIANT) || status=1; \
	$(MAKE) --no-print-directory check-eco-counts || status=1; \
	$(MAKE) --no-print-directory views check-views VIEWS_VARIANT=eco_both || status=1; \
	exit $$status

# EACH ECO'S COUNT
# Sign-off compares the revision with the base, so it sees both ECOs together. Its frozen check runs again for ECO 1
# against the base and for both against ECO 1, each in a folder of its own, and the project's check sums cells added
# and moved for each against the 400 of the statement of work. A missing report or figure fails the check.
ECO_COUNT_OUT = $(WORK_HOME)/eco_counts
.PHONY: check-eco-counts test-eco-limit
check-eco-counts:
	rm -rf $(ECO_COUNT_OUT)
	signoff run signoff/ah_transform_eco.toml -D eco=1 -D base=$(FINAL_VARIANT) --only frozen \
		--out $(ECO_COUNT_OUT)/eco_1 > /dev/null 2>&1 || true
	mkdir -p $(ECO_COUNT_OUT)
	$(PYTHON_EXE) eco/frozen_except.py --out $(ECO_COUNT_OUT)/eco_2_except.toml \
		$(WORK_HOME)/results/ihp-sg13g2/ah_transform/eco_both/eco_changes.txt || true
	signoff run signoff/ah_transform_eco.toml -D eco=both -D base=eco_1 -D except=$(ECO_COUNT_OUT)/eco_2_except.toml \
		--only frozen --out $(ECO_COUNT_OUT)/eco_2 > /dev/null 2>&1 || true
	$(PYTHON_EXE) eco/check_counts.py --limit 400 "ECO 1=$(ECO_COUNT_OUT)/eco_1/report.json" \
		"ECO 2=$(ECO_COUNT_OUT)/eco_2/report.json"

test-eco-limit:
	tests/cases/eco_limit/run.sh
