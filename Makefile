include flow/layout.mk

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

include flow/closing.mk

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
