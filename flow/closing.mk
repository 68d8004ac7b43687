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

# CLOSING CHAIN
# The sessions above as stages after the base's GDS, up to FINAL_VARIANT.
LAYOUT_LAST_STAGE_eco_cap  = eco_cap
LAYOUT_LAST_STAGE_eco_near = eco_near
LAYOUT_LAST_STAGE_eco_skew = eco_skew
LAYOUT_LAST_STAGE_eco_sized = eco_sized
LAYOUT_LAST_STAGE_eco_last = eco_last
LAYOUT_LAST_STAGE_eco_timing = eco_timing_final
.PHONY: closing-stages
closing-stages: $(SRAM_LIBS)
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
