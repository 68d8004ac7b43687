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

# The released layout: the flow's GDS (base), then the closing sessions on the routed block (flow/closing.mk), as two
# chains of stages (flow/stages.mk). Each chain has its own key. The base chain's inputs leave out the closing
# sessions, the ECO revision's scripts and the scripts of views and reports, so that a change there keeps the routed
# block. The closing chain reads everything that the base reads and its own sessions too, and starts from the base's
# last stamp, so a new base makes every closing stage again.
include flow/stages.mk
ECO_SCRIPTS    = flow/scripts/eco_apply.tcl flow/scripts/eco_reroute.tcl flow/scripts/eco_report.tcl
REPORT_SCRIPTS = $(wildcard flow/scripts/views_*.tcl) flow/scripts/report_sram_pins.tcl \
	flow/scripts/dump_placement.tcl flow/scripts/layout_picture.py flow/scripts/fit_layer_capacitance.py
CLOSING_FILES  = flow/closing.mk flow/scripts/eco_timing.tcl flow/scripts/eco_antenna.tcl \
	flow/scripts/direct_guides.tcl
LAYOUT_INPUTS  = flow rtl $(addprefix --exclude ,$(ECO_SCRIPTS) $(REPORT_SCRIPTS) $(CLOSING_FILES))
CLOSING_INPUTS = flow rtl $(addprefix --exclude ,$(ECO_SCRIPTS) $(REPORT_SCRIPTS))
LAYOUT_LAST_STAGE_base = gds
LAYOUT_LAST_STAGE = $(LAYOUT_LAST_STAGE_$(FINAL_VARIANT))
.PHONY: layout layout-stages do-synth do-floorplan do-place do-place-timing
layout:
	@test -n "$(LAYOUT_LAST_STAGE)" || { echo "make layout: no chain for FINAL_VARIANT $(FINAL_VARIANT)"; exit 1; }
	key=$$($(call STAGE_KEY_OF,$(LAYOUT_INPUTS))) || exit 1; \
	$(MAKE) --no-print-directory layout-stages STAGE_KEY=$$key
ifneq ($(FINAL_VARIANT),base)
	key=$$($(call STAGE_KEY_OF,$(CLOSING_INPUTS))) || exit 1; \
	$(MAKE) --no-print-directory closing-stages STAGE_KEY=$$key
endif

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
