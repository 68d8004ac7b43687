FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_RUN  ?= main
WORK_HOME ?= $(CURDIR)/build/flow_$(FLOW_RUN)

export TMPDIR = /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/ah_transform/base

# The released layout is the limit-sizing session's variant (eco_cap), made by make layout from the flow's routed block
# (base) through the timing ECO stage (eco_timing), the last repairs (eco_last), the driver sizing (eco_sized) and the
# useful skew (eco_skew).
# FINAL_VARIANT names another block to point the checks and sign-off at it instead (eco_near is one more session).
FINAL_VARIANT ?= eco_cap
FINAL_RESULTS  = $(WORK_HOME)/results/ihp-sg13g2/ah_transform/$(FINAL_VARIANT)

# SRAM LIBERTY
# Run-time copies with A_DOUT's max_capacitance read as farads (flow/config.mk says why).
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LIBS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(WORK_HOME)/kit/$(SRAM)_$(corner).lib)

$(WORK_HOME)/kit/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	grep -q 'max_capacitance  : "0.064"' $@ || { rm -f $@; exit 1; }

.PHONY: synth floorplan place check-flow check-floorplan test-floorplan-check check-scan test-check-scan check-x \
	test-check-x check-x-gates cts route gds clean-flow

# FLOW
# The hook scripts are no make dependencies of the stages, so floorplan and place rerun all their steps.
synth: $(SRAM_LIBS)
	$(ORFS) synth

floorplan: synth
	$(MAKE) --no-print-directory do-floorplan

# Global placement is the last stage that CI runs.
place: floorplan
	$(MAKE) --no-print-directory do-place

# BACK END
# Each stage target rebuilds what it needs; the do- targets rerun one stage from the saved database before it.
.PHONY: grt final do-cts do-grt do-route do-antenna do-final do-gds
cts: place-timing
	$(MAKE) --no-print-directory do-cts

grt: cts
	$(MAKE) --no-print-directory do-grt

route: grt
	$(MAKE) --no-print-directory do-route

final: route
	$(MAKE) --no-print-directory do-final

gds: final
	$(MAKE) --no-print-directory do-gds

# The tree starts from the repaired placement.
do-cts:
	cp $(RESULTS)/3_6_place_repaired.odb $(RESULTS)/3_place.odb
	cp $(RESULTS)/2_floorplan.sdc $(RESULTS)/3_place.sdc
	$(ORFS) do-4_1_cts do-4_cts

do-grt:
	$(ORFS) do-5_1_grt

do-route:
	$(ORFS) do-5_2_route
	$(MAKE) --no-print-directory do-antenna
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Antenna repair on the routed block, under a time limit. Where the limit is reached, the block goes on as routed and
# the step says so. On the second pass's routed block, on 4 threads, three rounds took the antenna nets from 973 to
# 133, 35 and 10 in 38, 29 and 19 minutes, with no router violation left after any of them (runs/route_third.rst).
# The third pass was released with no round, since three rounds would not have left time for its sign-off run.
ANTENNA_ROUNDS     ?= 0
ANTENNA_TIME_LIMIT ?= 90m
do-antenna:
	rm -f $(RESULTS)/5_2_route_antenna.odb
	if [ "$(ANTENNA_ROUNDS)" = 0 ]; then echo "ANTENNA REPAIR NOT RUN: ANTENNA_ROUNDS is 0"; exit 0; fi; \
	timeout $(ANTENNA_TIME_LIMIT) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/antenna_repair.tcl \
		RUN_LOG_NAME_STEM=5_2_antenna ANTENNA_ROUNDS=$(ANTENNA_ROUNDS) > /dev/null 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && [ -f $(RESULTS)/5_2_route_antenna.odb ]; then \
		cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_before_antenna.odb; \
		mv $(RESULTS)/5_2_route_antenna.odb $(RESULTS)/5_2_route.odb; \
		grep -h "Antenna" $(WORK_HOME)/logs/ihp-sg13g2/ah_transform/base/5_2_antenna.log; \
	else \
		echo "ANTENNA REPAIR NOT APPLIED: exit $$status (124 is the time limit of $(ANTENNA_TIME_LIMIT)); the block goes on as routed"; \
	fi

do-final:
	$(ORFS) do-finish

do-gds:
	$(ORFS) do-gds

# The released layout: the flow's GDS, then the timing ECO stage and its final report and GDS, as a chain of stages
# (flow/stages.mk). Its inputs are LAYOUT_INPUTS: a change of content there makes every stage again, and a stage that
# was made from the same content, in this build folder, is kept.
include flow/stages.mk
# The ECO stage's own scripts are no inputs of the layout (the ECO revision's chain reads them).
ECO_SCRIPTS   = flow/scripts/eco_apply.tcl flow/scripts/eco_reroute.tcl flow/scripts/eco_report.tcl \
	flow/scripts/direct_guides.tcl
LAYOUT_INPUTS = Makefile flow rtl $(addprefix --exclude ,$(ECO_SCRIPTS))
LAYOUT_LAST_STAGE_base     = gds
LAYOUT_LAST_STAGE_eco_cap  = eco_cap
LAYOUT_LAST_STAGE_eco_near = eco_near
LAYOUT_LAST_STAGE_eco_skew = eco_skew
LAYOUT_LAST_STAGE_eco_sized = eco_sized
LAYOUT_LAST_STAGE_eco_last = eco_last
LAYOUT_LAST_STAGE_eco_timing = eco_timing_final
LAYOUT_LAST_STAGE = $(LAYOUT_LAST_STAGE_$(FINAL_VARIANT))
.PHONY: layout layout-stages do-synth do-floorplan do-place do-place-timing
layout:
	@test -n "$(LAYOUT_LAST_STAGE)" || { echo "make layout: no chain for FINAL_VARIANT $(FINAL_VARIANT)"; exit 1; }
	key=$$($(call STAGE_KEY_OF,$(LAYOUT_INPUTS))) || exit 1; \
	$(MAKE) --no-print-directory layout-stages STAGE_KEY=$$key

layout-stages: $(SRAM_LIBS)
	$(call RUN_STAGE,synth,,do-synth)
	$(call RUN_STAGE,floorplan,synth,do-floorplan)
	$(call RUN_STAGE,place,floorplan,do-place)
	$(call RUN_STAGE,place_timing,place,do-place-timing)
	$(call RUN_STAGE,cts,place_timing,do-cts)
	$(call RUN_STAGE,grt,cts,do-grt)
	$(call RUN_STAGE,route,grt,do-route)
	$(call RUN_STAGE,final,route,do-final)
	$(call RUN_STAGE,gds,final,do-gds)
ifneq ($(FINAL_VARIANT),base)
	$(call RUN_STAGE,eco_timing,gds,eco-timing)
	$(call RUN_STAGE,eco_antenna,eco_timing,eco-antenna)
	$(call RUN_STAGE,eco_timing_final,eco_antenna,eco-timing-final)
endif
ifneq ($(filter eco_last eco_sized eco_skew eco_near eco_cap,$(FINAL_VARIANT)),)
	$(call RUN_STAGE,eco_last,eco_timing_final,eco-last)
endif
ifneq ($(filter eco_sized eco_skew eco_near eco_cap,$(FINAL_VARIANT)),)
	$(call RUN_STAGE,eco_sized,eco_last,eco-sized)
endif
ifneq ($(filter eco_skew eco_near eco_cap,$(FINAL_VARIANT)),)
	$(call RUN_STAGE,eco_skew,eco_sized,eco-skew)
endif
ifeq ($(FINAL_VARIANT),eco_near)
	$(call RUN_STAGE,eco_near,eco_skew,eco-near)
endif
ifeq ($(FINAL_VARIANT),eco_cap)
	$(call RUN_STAGE,eco_cap,eco_skew,eco-cap)
endif

# The stage stamps' cases on a chain of three small stages.
.PHONY: test-stages
test-stages:
	tests/cases/stages/run.sh

# The stages' own targets. Synthesis is made again from nothing, whatever the dates of its results.
do-synth: $(SRAM_LIBS)
	rm -f $(RESULTS)/1_*
	$(ORFS) synth

do-floorplan:
	$(ORFS) do-floorplan

do-place:
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Outside CI: repair_design, detailed placement, then setup repair on the placed design.
PLACED_REPAIR_PASSES ?= 5
place-timing: place
	$(MAKE) --no-print-directory do-place-timing

do-place-timing:
	$(ORFS) do-3_4_place_resized do-3_5_place_dp
	PLACED_ODB=$(RESULTS)/3_5_place_dp.odb PLACED_SDC=$(CURDIR)/flow/constraints/ah_transform.func.sdc \
	PLACED_REPAIRED_ODB=$(RESULTS)/3_6_place_repaired.odb PLACED_REPAIR_PASSES=$(PLACED_REPAIR_PASSES) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_SLOW_LIB=$(WORK_HOME)/kit/$(SRAM)_slow_1p08V_125C.lib \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/placed_timing.tcl \
		> $(WORK_HOME)/placed_timing.log 2>&1 || (tail -n 30 $(WORK_HOME)/placed_timing.log; exit 1)
	sed -n '/^AFTER REPAIR/,/^violating/p' $(WORK_HOME)/placed_timing.log

# LAYER CAPACITANCE
# The wire capacitance of each routing layer fitted to the routed block's extraction (flow/scripts/layer_parasitics.tcl
# takes its figures from this).
fit-layer-rc:
	$(PYTHON_EXE) flow/scripts/fit_layer_capacitance.py $(RESULTS)/6_final.def $(RESULTS)/6_final.spef

# LAYOUT PICTURE
# Cells coloured by unit (every cell of a unit kept as a module, elsewhere only the flops; unnamed logic is grey),
# macros in dark grey.
PICTURE_STAGE   ?= 3_3_place_gp
PICTURE_VARIANT ?= base
picture: $(WORK_HOME)/results/ihp-sg13g2/ah_transform/$(PICTURE_VARIANT)/$(PICTURE_STAGE).odb
	PICTURE_ODB=$< PICTURE_BOXES=$(WORK_HOME)/picture_boxes.txt \
		openroad -no_init -no_splash -exit flow/scripts/dump_placement.tcl
	$(PYTHON_EXE) flow/scripts/layout_picture.py $(WORK_HOME)/picture_boxes.txt runs/$(PICTURE_STAGE).png

# CHECKS
check-flow:
	FLOW_CHECK_ODB=$(RESULTS)/3_3_place_gp.odb FLOW_CHECK_SDC=flow/constraints/ah_transform.flow.sdc \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit checks/flow_check.tcl

check-floorplan:
	FLOORPLAN_RESULTS=$(RESULTS) openroad -no_init -no_splash -exit checks/floorplan_check.tcl

test-floorplan-check:
	tests/cases/floorplan_check/run.sh $(RESULTS)

# SCAN SHIFT
# NETLIST is a gate netlist or a database (.odb). Every chain is traced, then shifted in shift mode.
NETLIST   ?= $(FINAL_RESULTS)/6_final.v
SCAN_TOP  ?= ah_transform
SCAN_WORK ?= $(WORK_HOME)/scan_shift
check-scan:
	python3 checks/scan_shift.py $(NETLIST) --top $(SCAN_TOP) --work $(SCAN_WORK) \
		--hold scan_en=1 scan_mode=1 core_rst_n=1 ctrl_rst_n=1 --async-inputs core_rst_n ctrl_rst_n

test-check-scan:
	tests/cases/scan_shift/run.sh

# FOUR-STATE RESET CHECK
# Icarus on the RTL: no control output may be unknown once each reset has acted. The first run releases the core
# reset first, the second releases it last.
check-x:
	checks/xcheck/run.sh rtl $(CURDIR)/build/xcheck
	checks/xcheck/run.sh rtl $(CURDIR)/build/xcheck_core_last +core_reset_cycles=30

test-check-x:
	tests/cases/xcheck/run.sh

# The same bench on a gate netlist, with the kit's cell models. XCHECK_ARGS takes plusargs such as
# +core_reset_cycles=12 for a longer first core reset.
XCHECK_NETLIST ?= $(RESULTS)/1_2_yosys.v
check-x-gates:
	checks/xcheck/run.sh $(XCHECK_NETLIST) $(WORK_HOME)/xcheck_gates $(XCHECK_ARGS)

# LAYOUT CHECKS
# Each reads the final results of the flow in RESULTS, or of another run given on the command line.
.PHONY: check-utilization check-clocks check-topmetal2 check-density test-layout-checks
CHECKS_OUT = $(WORK_HOME)/checks
SRAM_LIB_slow = $(WORK_HOME)/kit/$(SRAM)_slow_1p08V_125C.lib
SRAM_LIB_fast = $(WORK_HOME)/kit/$(SRAM)_fast_1p32V_m55C.lib

check-utilization:
	UTILIZATION_RESULTS=$(RESULTS) UTILIZATION_FINAL=$(FINAL_RESULTS)/6_final.odb openroad -no_init -no_splash -exit checks/utilization_check.tcl

# CORNER PARASITICS
# The kit's extraction rules have one corner. Sign-off reads the slow corner with 1.12 times the extracted capacitance
# and the fast corner with 0.88 times it, so the timing checks below read copies with that C_UNIT.
SPEF_SCALE_slow = 1.12
SPEF_SCALE_fast = 0.88
$(FINAL_RESULTS)/6_final_slow.spef $(FINAL_RESULTS)/6_final_fast.spef: $(FINAL_RESULTS)/6_final_%.spef: $(FINAL_RESULTS)/6_final.spef
	awk -v scale=$(SPEF_SCALE_$*) '!done && /^\*C_UNIT / { $$2 = $$2 * scale; done = 1 } { print } \
		END { if (!done) { print "no C_UNIT line in $<" > "/dev/stderr"; exit 1 } }' $< > $@.partial
	mv $@.partial $@

# One session for each mode and corner, all of them run before the verdict.
CLOCK_CHECK = CLOCKS_RESULTS=$(FINAL_RESULTS) CLOCKS_MODE=$(1) CLOCKS_CORNER=$(2) CLOCKS_SRAM_LIB=$(SRAM_LIB_$(2)) \
	CLOCKS_SPEF=$(FINAL_RESULTS)/6_final_$(2).spef openroad -no_init -no_splash -exit checks/clock_check.tcl || status=1;
check-clocks: $(SRAM_LIBS) $(FINAL_RESULTS)/6_final_slow.spef $(FINAL_RESULTS)/6_final_fast.spef
	status=0; $(foreach mode,func shift,$(foreach corner,slow fast,$(call CLOCK_CHECK,$(mode),$(corner)))) exit $$status

check-topmetal2:
	status=0; TOPMETAL2_ODB=$(FINAL_RESULTS)/6_final.odb openroad -no_init -no_splash -exit checks/topmetal2_db.tcl || status=1; \
	$(PYTHON_EXE) checks/topmetal2_gds.py $(FINAL_RESULTS)/6_final.gds ah_transform || status=1; exit $$status

# The congestion map needs a GUI session, run offscreen, and a new global route of the final netlist.
check-density:
	mkdir -p $(CHECKS_OUT)
	status=0; DENSITY_RESULTS=$(RESULTS) DENSITY_FINAL=$(FINAL_RESULTS)/6_final.odb openroad -no_init -no_splash -exit checks/density_check.tcl || status=1; \
	CONGESTION_ODB=$(RESULTS)/5_1_grt.odb CONGESTION_OUT=$(CHECKS_OUT)/congestion QT_QPA_PLATFORM=offscreen \
		CONGESTION_SETTINGS=flow/scripts/before_global_route.tcl CONGESTION_ITERATIONS=50 \
		timeout 4h openroad -no_init -no_splash -gui -threads $(NUM_CORES) checks/congestion_map.tcl \
		> $(CHECKS_OUT)/congestion_map.log 2>&1; \
	$(PYTHON_EXE) checks/congestion_summary.py $(CHECKS_OUT)/congestion $(CHECKS_OUT)/congestion_map.log \
		$(CHECKS_OUT)/congestion/congestion.png || status=1; exit $$status

test-layout-checks: $(SRAM_LIBS)
	tests/cases/layout_checks/run.sh $(RESULTS) $(SRAM_LIB_slow) $(CHECKS_OUT)/cases

clean-flow:
	rm -rf $(WORK_HOME)

# SIGN-OFF
# The whole level from a clean checkout to GDS, then the sign-off command and our own checks. The layout and the ECO
# revision are chains of stages (flow/stages.mk): from an empty build folder every stage is made, and in a build folder
# that holds stages made from the same content they are kept, so that a run that was stopped goes on where it
# stopped. Sign-off, the own checks and the views run every time, and the target fails if any step failed.
.PHONY: signoff own-checks
signoff:
	$(MAKE) --no-print-directory layout
	status=0; \
	signoff run signoff/ah_transform.toml -D layout=$(FINAL_VARIANT) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views check-views VIEWS_VARIANT=$(FINAL_VARIANT) || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

own-checks:
	status=0; \
	for check in check-scan test-check-scan check-x test-check-x check-utilization check-clocks check-topmetal2 \
			check-density test-layout-checks report-sram; do \
		$(MAKE) --no-print-directory $$check || { echo "FAILED: $$check"; status=1; }; \
	done; \
	exit $$status

# TIMING ECO
# Setup and hold repair on the routed database at both corners, written as 6_1_fill.odb of its own flow variant.
# eco-antenna then repairs antennas on it, and eco-timing-final makes the final reports and the GDS. The parasitics are
# the final report's extraction (ECO_SPEF), with its capacitance scaled for each corner as sign-off scales it.
# ECO_ROUTE_ITERATIONS limits the detailed router's rounds, as DETAILED_ROUTE_END_ITERATION does in the flow.
# The stage runs ECO_TIMING_ROUNDS rounds, each an OpenROAD session of its own: round 1 starts from the flow's routed
# block, every later round from the one before it and its extraction (kept as 6_1_fill_round<N>.odb and .spef).
ECO_TIMING_VARIANT   ?= eco_timing
ECO_TIMING_RESULTS    = $(WORK_HOME)/results/ihp-sg13g2/ah_transform/$(ECO_TIMING_VARIANT)
ECO_TIMING_LOGS       = $(WORK_HOME)/logs/ihp-sg13g2/ah_transform/$(ECO_TIMING_VARIANT)
ECO_START_ODB        ?= $(RESULTS)/6_final.odb
ECO_SPEF             ?= $(RESULTS)/6_final.spef
ECO_TIMING_ROUNDS    ?= 2
ECO_SETUP_PASSES     ?= 5
ECO_HOLD_MARGIN      ?= 0.1
ECO_ROUTE_ITERATIONS ?= 15
# Antenna rounds inside the stage: on the fourth pass the first round's detailed route had not finished after 45
# minutes on 12 threads (39,090 violations after its first pass, 2,789 after its fourth), so the stage takes none and
# eco-antenna repairs antennas in a session of its own.
ECO_TIMING_ANTENNA_ROUNDS ?= 0
# Buffering for slew, capacitance and fanout: nets that the repair creates have no parasitics in a session that reads
# extracted ones (EST-0027: no wire), so they read light until the next round reads their extraction. Setup repair
# sizes cells and swaps pins only, which keeps every net's extraction.
ECO_REPAIR_DESIGN    ?= 1
ECO_SETUP_SEQUENCE   ?= sizeup,swap
# With ECO_ESTIMATE_CHANGED=placement the nets that the repair creates or changes are read from their placement
# estimate at the fitted layer values (ECO_LAYER_RC_FITTED) instead of as bare pins, so buffering can be judged in the
# same round. global_routing stopped setup repair with RSZ-0074 on the sixth pass's final block. The long-net,
# weak-driver and clock-sink steps are described in flow/scripts/eco_timing.tcl.
ECO_ESTIMATE_CHANGED ?=
ECO_LAYER_RC_FITTED  ?= 0
ECO_LONG_NET_ROUNDS  ?= 0
ECO_LONG_NET_BUFFER  ?= sg13g2_buf_4
ECO_DESIGN_MARGIN    ?=
ECO_CLOCK_SINK_SLEW  ?=
ECO_WEAK_DRIVER_SLEW ?=
ECO_WEAK_DRIVER_BUFFER ?= sg13g2_buf_4
ECO_CLOCK_SINK_BUFFER ?= sg13g2_buf_8
ECO_BALANCE_CLOCKS   ?=
ECO_BALANCE_SPREAD   ?= 0.40
ECO_BALANCE_ROUNDS   ?= 4
ECO_BALANCE_BUFFER   ?= sg13g2_buf_8
ECO_SIZE_DRIVER_ROUNDS ?= 0
ECO_SIZE_DRIVER_MARGIN ?= 1.15
ECO_SIZE_DRIVER_NEAR   ?=
ECO_SIZE_DRIVER_NEAR_SLACK ?= 0.3
ECO_SIZE_DRIVERS_LAST  ?= 0
ECO_SRAM_CLOCK_SPREAD  ?=
ECO_KEEP_GUIDES        ?= 0
ECO_USEFUL_SKEW        ?= 0
ECO_USEFUL_SKEW_BUFFER ?= sg13g2_buf_2
ECO_USEFUL_SKEW_DELAY  ?= 0.12
ECO_USEFUL_SKEW_MARGIN ?= 0.03
# An ECO revision's session: resized cells keep their places, and detoured nets are routed in their pins' box.
ECO_KEEP_PLACES        ?= 0
ECO_TIMING_DETOUR_RATIO ?=
ECO_TIMING_DETOUR_SLACK_UM ?= 50
# The constraints are read again after the extraction, as sign-off reads them (runs/eco_timing_rounds.rst).
ECO_SDC_AFTER_PARASITICS ?= 1
ECO_LAYER_ADJUSTMENTS ?=
PLATFORM_LIBS         = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

.PHONY: eco-timing eco-antenna eco-timing-final
eco-timing: $(SRAM_LIBS)
	mkdir -p $(ECO_TIMING_RESULTS) $(ECO_TIMING_LOGS)
	set -e; \
	for round in $$(seq 1 $(ECO_TIMING_ROUNDS)); do \
		if [ $$round = 1 ]; then \
			odb=$(ECO_START_ODB); spef=$(ECO_SPEF); \
		else \
			previous=$$((round - 1)); \
			mv $(ECO_TIMING_RESULTS)/6_1_fill.odb $(ECO_TIMING_RESULTS)/6_1_fill_round$$previous.odb; \
			mv $(ECO_TIMING_RESULTS)/6_1_fill.spef $(ECO_TIMING_RESULTS)/6_1_fill_round$$previous.spef; \
			odb=$(ECO_TIMING_RESULTS)/6_1_fill_round$$previous.odb; spef=$(ECO_TIMING_RESULTS)/6_1_fill_round$$previous.spef; \
		fi; \
		log=$(ECO_TIMING_LOGS)/eco_timing_round$$round.log; \
		echo "ECO ROUND $$round from $$odb"; \
		ECO_ODB=$$odb ECO_SDC=flow/constraints/ah_transform.flow.sdc ECO_RESULTS=$(ECO_TIMING_RESULTS) \
		ECO_SPEF=$$spef \
		ECO_SLOW_LIBS="$(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB_slow)" \
		ECO_FAST_LIBS="$(PLATFORM_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB_fast)" \
		ECO_SETUP_PASSES=$(ECO_SETUP_PASSES) ECO_REPAIR_DESIGN=$(ECO_REPAIR_DESIGN) ECO_SETUP_SEQUENCE=$(ECO_SETUP_SEQUENCE) \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
		ECO_ANTENNA_ROUNDS=$(ECO_TIMING_ANTENNA_ROUNDS) ECO_LAYER_ADJUSTMENTS="$(ECO_LAYER_ADJUSTMENTS)" \
		ECO_SDC_AFTER_PARASITICS=$(ECO_SDC_AFTER_PARASITICS) \
		ECO_ESTIMATE_CHANGED="$(ECO_ESTIMATE_CHANGED)" ECO_LAYER_RC_FITTED=$(ECO_LAYER_RC_FITTED) \
		ECO_DESIGN_MARGIN="$(ECO_DESIGN_MARGIN)" \
		ECO_LONG_NET_ROUNDS=$(ECO_LONG_NET_ROUNDS) ECO_LONG_NET_BUFFER=$(ECO_LONG_NET_BUFFER) \
		ECO_CLOCK_SINK_SLEW="$(ECO_CLOCK_SINK_SLEW)" ECO_CLOCK_SINK_BUFFER=$(ECO_CLOCK_SINK_BUFFER) \
		ECO_WEAK_DRIVER_SLEW="$(ECO_WEAK_DRIVER_SLEW)" ECO_WEAK_DRIVER_BUFFER=$(ECO_WEAK_DRIVER_BUFFER) \
		ECO_BALANCE_CLOCKS="$(ECO_BALANCE_CLOCKS)" ECO_BALANCE_SPREAD=$(ECO_BALANCE_SPREAD) \
		ECO_BALANCE_ROUNDS=$(ECO_BALANCE_ROUNDS) ECO_BALANCE_BUFFER=$(ECO_BALANCE_BUFFER) \
		ECO_SIZE_DRIVER_ROUNDS=$(ECO_SIZE_DRIVER_ROUNDS) ECO_SIZE_DRIVER_MARGIN=$(ECO_SIZE_DRIVER_MARGIN) \
		ECO_SIZE_DRIVER_NEAR="$(ECO_SIZE_DRIVER_NEAR)" ECO_SIZE_DRIVER_NEAR_SLACK=$(ECO_SIZE_DRIVER_NEAR_SLACK) \
		ECO_SIZE_DRIVERS_LAST=$(ECO_SIZE_DRIVERS_LAST) \
		ECO_SRAM_CLOCK_SPREAD="$(ECO_SRAM_CLOCK_SPREAD)" ECO_KEEP_GUIDES=$(ECO_KEEP_GUIDES) \
		ECO_USEFUL_SKEW=$(ECO_USEFUL_SKEW) ECO_USEFUL_SKEW_BUFFER=$(ECO_USEFUL_SKEW_BUFFER) \
		ECO_USEFUL_SKEW_DELAY=$(ECO_USEFUL_SKEW_DELAY) ECO_USEFUL_SKEW_MARGIN=$(ECO_USEFUL_SKEW_MARGIN) \
		ECO_KEEP_PLACES=$(ECO_KEEP_PLACES) ECO_DETOUR_RATIO="$(ECO_TIMING_DETOUR_RATIO)" \
		ECO_DETOUR_SLACK_UM=$(ECO_TIMING_DETOUR_SLACK_UM) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
			openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/eco_timing.tcl \
			> $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
		grep -E '^(STEP|BEFORE|AFTER|ECO cells|Driver sizing|SRAM clocks|Nets that keep|Nets without a wire|Direct guides|Cells of the start|Useful skew|Nets to route|Antenna|RSZ-00(39|40|41|43)|\[INFO RSZ-00(39|40|41|43)\]|  (slow|fast|added) )' $$log; \
	done
	cp $(ECO_TIMING_RESULTS)/6_1_fill.sdc $(ECO_TIMING_RESULTS)/6_final.sdc

# ANTENNA REPAIR ON THE ECO STAGE'S BLOCK
# Diodes and a detailed route of the nets that changed, for up to ECO_ANTENNA_ROUNDS rounds in a session of its own,
# under a time limit, then fill again. Where the limit is reached or the session fails, the block goes on as the ECO
# stage left it, and the step says so; sign-off's antenna check then reads the nets that are left.
ECO_ANTENNA_ROUNDS     ?= 3
ECO_ANTENNA_TIME_LIMIT ?= 100m
eco-antenna:
	rm -f $(ECO_TIMING_RESULTS)/6_1_fill_antenna.odb
	if [ "$(ECO_ANTENNA_ROUNDS)" = 0 ]; then echo "ECO ANTENNA REPAIR NOT RUN: ECO_ANTENNA_ROUNDS is 0"; exit 0; fi; \
	timeout $(ECO_ANTENNA_TIME_LIMIT) $(ORFS) FLOW_VARIANT=$(ECO_TIMING_VARIANT) run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_antenna.tcl RUN_LOG_NAME_STEM=6_1_antenna \
		ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) > /dev/null 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && [ -f $(ECO_TIMING_RESULTS)/6_1_fill_antenna.odb ]; then \
		cp $(ECO_TIMING_RESULTS)/6_1_fill.odb $(ECO_TIMING_RESULTS)/6_1_fill_before_antenna.odb; \
		mv $(ECO_TIMING_RESULTS)/6_1_fill_antenna.odb $(ECO_TIMING_RESULTS)/6_1_fill.odb; \
		grep -h "Antenna" $(ECO_TIMING_LOGS)/6_1_antenna.log; \
	else \
		echo "ECO ANTENNA REPAIR NOT APPLIED: exit $$status (124 is the time limit of $(ECO_ANTENNA_TIME_LIMIT)); the block goes on as the ECO stage left it"; \
		tail -n 20 $(ECO_TIMING_LOGS)/6_1_antenna.log 2>/dev/null || true; \
	fi

eco-timing-final:
	$(ORFS) FLOW_VARIANT=$(ECO_TIMING_VARIANT) do-6_report do-gds

# LAST REPAIRS
# One more session of the stage on eco_timing's final block, with repairs that stay beside the cells they serve: a
# buffer after each weak driver on a failing path, a buffer beside each clock pin over its slew, the ctrl_clk balance,
# sizing and hold. None of them starts a new long route, because a new net's estimate does not see the SRAM walls
# (runs/route_seventh.rst). It is written as the flow variant eco_last, then antennas and the final report follow.
ECO_LAST_VARIANT ?= eco_last
ECO_LAST_SETTINGS = ECO_TIMING_VARIANT=$(ECO_LAST_VARIANT) ECO_START_ODB=$(ECO_TIMING_RESULTS)/6_final.odb \
	ECO_SPEF=$(ECO_TIMING_RESULTS)/6_final.spef ECO_TIMING_ROUNDS=1 ECO_ESTIMATE_CHANGED=placement \
	ECO_LAYER_RC_FITTED=1 ECO_REPAIR_DESIGN=0 ECO_SETUP_SEQUENCE=sizeup,swap ECO_LONG_NET_ROUNDS=0 \
	ECO_WEAK_DRIVER_SLEW=1.0 ECO_CLOCK_SINK_SLEW=0.15 ECO_BALANCE_CLOCKS=ctrl_clk
.PHONY: eco-last
eco-last:
	$(MAKE) --no-print-directory eco-timing $(ECO_LAST_SETTINGS)
	$(MAKE) --no-print-directory eco-antenna $(ECO_LAST_SETTINGS)
	$(MAKE) --no-print-directory eco-timing-final $(ECO_LAST_SETTINGS)

# DRIVER SIZING
# One more session of the stage on eco_last's final block: the drivers of the remaining slew and capacitance misses
# take a larger size of their own family in place (a buffer beside a driver that has none), then the last repairs'
# setup, weak-driver, clock-sink and hold steps run again. Written as the flow variant eco_sized.
ECO_SIZED_VARIANT ?= eco_sized
ECO_SIZED_START    = $(WORK_HOME)/results/ihp-sg13g2/ah_transform/$(ECO_LAST_VARIANT)
ECO_SIZED_SETTINGS = ECO_TIMING_VARIANT=$(ECO_SIZED_VARIANT) ECO_START_ODB=$(ECO_SIZED_START)/6_final.odb \
	ECO_SPEF=$(ECO_SIZED_START)/6_final.spef ECO_TIMING_ROUNDS=1 ECO_ESTIMATE_CHANGED=placement \
	ECO_LAYER_RC_FITTED=1 ECO_REPAIR_DESIGN=0 ECO_SETUP_SEQUENCE=sizeup,swap ECO_LONG_NET_ROUNDS=0 \
	ECO_WEAK_DRIVER_SLEW=1.0 ECO_CLOCK_SINK_SLEW=0.15 ECO_BALANCE_CLOCKS=ctrl_clk ECO_SIZE_DRIVER_ROUNDS=2 \
	ECO_SRAM_CLOCK_SPREAD=0.18 ECO_KEEP_GUIDES=1
.PHONY: eco-sized
eco-sized:
	$(MAKE) --no-print-directory eco-timing $(ECO_SIZED_SETTINGS)
	$(MAKE) --no-print-directory eco-antenna $(ECO_SIZED_SETTINGS)
	$(MAKE) --no-print-directory eco-timing-final $(ECO_SIZED_SETTINGS)

# USEFUL SKEW
# A second session of the same repairs on eco_sized's final block, with a clock buffer ahead of each failing register
# endpoint whose launched paths and hold leave room, then setup repair again. Written as the flow variant eco_skew.
ECO_SKEW_VARIANT ?= eco_skew
ECO_SKEW_START    = $(WORK_HOME)/results/ihp-sg13g2/ah_transform/$(ECO_SIZED_VARIANT)
ECO_SKEW_SETTINGS = $(filter-out ECO_TIMING_VARIANT=% ECO_START_ODB=% ECO_SPEF=%,$(ECO_SIZED_SETTINGS)) \
	ECO_TIMING_VARIANT=$(ECO_SKEW_VARIANT) ECO_START_ODB=$(ECO_SKEW_START)/6_final.odb \
	ECO_SPEF=$(ECO_SKEW_START)/6_final.spef ECO_USEFUL_SKEW=1
.PHONY: eco-skew
eco-skew:
	$(MAKE) --no-print-directory eco-timing $(ECO_SKEW_SETTINGS)
	$(MAKE) --no-print-directory eco-antenna $(ECO_SKEW_SETTINGS)
	$(MAKE) --no-print-directory eco-timing-final $(ECO_SKEW_SETTINGS)

# NEAR-LIMIT SIZING
# A third session on eco_skew's final block: the drivers of nets within 5% of their capacitance limit take a larger size
# too (sign-off's extraction read one done_bits output at 300.7 fF that the stage read under 300), except drivers whose
# input pins have under ECO_SIZE_DRIVER_NEAR_SLACK of setup slack. The sizing runs after hold repair, and the SRAM
# clock step, whose trials resize a cell, is left out (the SRAM clocks are inside their budget already), for EST-0104.
# Written as the flow variant eco_near.
ECO_NEAR_VARIANT ?= eco_near
ECO_NEAR_START    = $(WORK_HOME)/results/ihp-sg13g2/ah_transform/$(ECO_SKEW_VARIANT)
ECO_NEAR_SETTINGS = $(filter-out ECO_TIMING_VARIANT=% ECO_START_ODB=% ECO_SPEF=% ECO_SRAM_CLOCK_SPREAD=%,\
	$(ECO_SKEW_SETTINGS)) ECO_TIMING_VARIANT=$(ECO_NEAR_VARIANT) ECO_START_ODB=$(ECO_NEAR_START)/6_final.odb \
	ECO_SPEF=$(ECO_NEAR_START)/6_final.spef ECO_SIZE_DRIVER_NEAR=0.95 ECO_SIZE_DRIVERS_LAST=1 ECO_SRAM_CLOCK_SPREAD=
.PHONY: eco-near
eco-near:
	$(MAKE) --no-print-directory eco-timing $(ECO_NEAR_SETTINGS)
	$(MAKE) --no-print-directory eco-antenna $(ECO_NEAR_SETTINGS)
	$(MAKE) --no-print-directory eco-timing-final $(ECO_NEAR_SETTINGS)

# LIMIT SIZING
# The near-limit session with only the drivers at 99.5% of their capacitance limit or over on the session's own
# extraction: sign-off read u_dispatch/done_bits[82] at 300.7 fF against 300 on eco_skew, which the stage's violator
# list left out, and the near-limit trial at 95% resized 63 drivers and rerouted a load's net into a new miss
# (runs/route_eighth.rst). Written as the flow variant eco_cap.
ECO_CAP_VARIANT ?= eco_cap
ECO_CAP_SETTINGS = $(filter-out ECO_TIMING_VARIANT=% ECO_SIZE_DRIVER_NEAR=%,$(ECO_NEAR_SETTINGS)) \
	ECO_TIMING_VARIANT=$(ECO_CAP_VARIANT) ECO_SIZE_DRIVER_NEAR=0.995
.PHONY: eco-cap
eco-cap:
	$(MAKE) --no-print-directory eco-timing $(ECO_CAP_SETTINGS)
	$(MAKE) --no-print-directory eco-antenna $(ECO_CAP_SETTINGS)
	$(MAKE) --no-print-directory eco-timing-final $(ECO_CAP_SETTINGS)

# SRAM PIN TIMING
# Setup and hold at every SRAM pin, slow and fast, on the final database.
report-sram: $(FINAL_RESULTS)/6_final_slow.spef $(FINAL_RESULTS)/6_final_fast.spef
	mkdir -p $(WORK_HOME)/reports
	for corner in slow fast; do \
		SRAM_CORNER=$$corner FINAL_ODB=$(FINAL_RESULTS)/6_final.odb FINAL_SPEF=$(FINAL_RESULTS)/6_final_$$corner.spef \
		FINAL_SDC=flow/constraints/ah_transform.func.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
		SRAM_LIB_DIR=$(WORK_HOME)/kit openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
		flow/scripts/report_sram_pins.tcl > $(WORK_HOME)/reports/sram_pins_$$corner.log 2>&1 || exit 1; \
		grep -A20 '^SRAM input pins' $(WORK_HOME)/reports/sram_pins_$$corner.log || exit 1; \
	done

# HAND-OFF VIEWS
# The views of one revision, named by its flow variant (base, or eco_1, eco_2 and eco_both from the ECO stage). Each
# timing session loads a single corner. The kit's extraction rules have one corner, so the three SPEF files are the
# same extraction of the routed block with sign-off's capacitance scale for the corner in C_UNIT (1.12 at slow, 0.88 at
# fast), and each says so in its first line.
VIEWS_VARIANT ?= base
VIEWS_RESULTS  = $(WORK_HOME)/results/ihp-sg13g2/ah_transform/$(VIEWS_VARIANT)
VIEWS_OUT     ?= $(WORK_HOME)/views/$(VIEWS_VARIANT)
VIEWS_CASES   ?= $(VIEWS_OUT)_cases
VIEWS_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_SRAM_slow_1p08V_125C = slow_1p08V_125C
VIEWS_SRAM_typ_1p20V_25C   = typ_1p20V_25C
VIEWS_SRAM_fast_1p32V_m40C = fast_1p32V_m55C
VIEWS_LIBS = $(PLATFORM_LIBS)/sg13g2_stdcell_$(1).lib $(WORK_HOME)/kit/$(SRAM)_$(VIEWS_SRAM_$(1)).lib
VIEWS_CAP_slow_1p08V_125C = 1.12
VIEWS_CAP_typ_1p20V_25C   = 1
VIEWS_CAP_fast_1p32V_m40C = 0.88

# Ports that the functional model leaves without an arc: the scan controls, which both modes hold by case analysis,
# the two address bits that the register port ignores, and the ESN sideband where ECO 1 is not in.
VIEWS_UNTIMED = scan_en scan_mode reg_addr[0] reg_addr[1] \
	$(if $(filter eco_1 eco_both,$(VIEWS_VARIANT)),,in_esn in_seq_high*)

# One openroad session, its log and its time: $(1) step, $(2) script, $(3) corner, $(4) more environment.
VIEWS_STEP = start=$$(date +%s); \
	VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_OUT)/ah_transform.$(3).spef VIEWS_OUT=$(VIEWS_OUT) \
	VIEWS_CORNER=$(3) VIEWS_LIBS="$(call VIEWS_LIBS,$(3))" $(4) \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/$(2) > $(VIEWS_OUT)/logs/$(1).log 2>&1 \
	|| { tail -n 20 $(VIEWS_OUT)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_OUT)/logs/times.txt;

.PHONY: views check-views test-views-check
views: $(SRAM_LIBS)
	for file in 6_final.odb 6_final.gds 6_final.spef 6_final.v; do \
		test -s $(VIEWS_RESULTS)/$$file || { echo "missing or empty: $(VIEWS_RESULTS)/$$file"; exit 1; }; \
	done
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_OUT)/reports $(VIEWS_OUT)/logs $(VIEWS_OUT)/work
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_OUT)/ah_transform.gds
	@$(foreach corner,$(VIEWS_CORNERS),{ echo "// $(corner): the routed block's one extraction, capacitance times $(VIEWS_CAP_$(corner))"; \
		sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(VIEWS_CAP_$(corner)) PF/' $(VIEWS_RESULTS)/6_final.spef; } \
		> $(VIEWS_OUT)/ah_transform.$(corner).spef || exit 1; \
		grep -q '^\*C_UNIT $(VIEWS_CAP_$(corner)) PF$$' $(VIEWS_OUT)/ah_transform.$(corner).spef || exit 1;)
	@$(call VIEWS_STEP,layout,views_layout.tcl,typ_1p20V_25C)
	@$(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS),\
		$(call VIEWS_STEP,timing_$(mode)_$(corner),views_timing.tcl,$(corner),VIEWS_MODE=$(mode))))
	$(foreach corner,$(VIEWS_CORNERS),grep -v '^set_driving_cell' $(VIEWS_OUT)/ah_transform.func.$(corner).sdc \
		> $(VIEWS_OUT)/work/model.func.$(corner).sdc || exit 1;)
	@$(foreach corner,$(VIEWS_CORNERS),\
		$(call VIEWS_STEP,liberty_$(corner),views_liberty.tcl,$(corner),VIEWS_MODEL_SDC=$(VIEWS_OUT)/work/model.func.$(corner).sdc))
	@$(call VIEWS_STEP,readback,views_readback.tcl,typ_1p20V_25C,VIEWS_CORNERS="$(VIEWS_CORNERS)" \
		VIEWS_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef)
	@$(call VIEWS_STEP,ir_drop,views_ir.tcl,typ_1p20V_25C,VIEWS_SUPPLY=1.20)
	sed -n '/^Group .*Internal/,/^ *[0-9.]*% *[0-9.]*%/p; /IR report/,/^#####*$$/p' $(VIEWS_OUT)/logs/ir_drop.log \
		> $(VIEWS_OUT)/reports/ir_drop.rpt
	@$(call VIEWS_STEP,congestion,views_congestion.tcl,slow_1p08V_125C)
	sed -n '/GRT-0053/,/GRT-0014/p' $(VIEWS_OUT)/logs/congestion.log | grep -v GRT-0102 > $(VIEWS_OUT)/reports/congestion.rpt
	$(MAKE) --no-print-directory check-views

check-views:
	$(PYTHON_EXE) checks/views_check.py $(VIEWS_OUT) --gds-source $(VIEWS_RESULTS)/6_final.gds \
		--untimed $(foreach port,$(VIEWS_UNTIMED),'$(port)')

test-views-check:
	tests/cases/views_check/run.sh $(VIEWS_OUT) $(VIEWS_RESULTS)/6_final.gds $(VIEWS_CASES) $(foreach port,$(VIEWS_UNTIMED),'$(port)')

include eco/eco.mk
