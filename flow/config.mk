export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_SCRIPTS  = $(PROJECT_ROOT)/flow/scripts

# DESIGN
export DESIGN_NAME     = ah_transform
export DESIGN_NICKNAME = ah_transform
export PLATFORM        = ihp-sg13g2

# An ECO build points RTL_DIR at its patched copy of rtl/.
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES  = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE       = $(PROJECT_ROOT)/flow/constraints/ah_transform.flow.sdc
export SYNTH_HDL_FRONTEND = slang

# MEMORIES
# The SRAM's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF, which no load meets and which stops
# repair_design (RSZ-0169). The flow reads copies under WORK_HOME/kit with 0.064 pF, the value in farads that the
# number stands for. The Makefile writes them.
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LIBS = $(WORK_HOME)/kit
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS      = $(SRAM_LIBS)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIBS)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIBS)/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_LIBS)/$(SRAM)_typ_1p20V_25C.lib

# CORNERS
# Synthesis maps against the slow corner, where setup binds. Every later stage times slow and fast together.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# The area script maps for delay on this kit. The buffers that ABC adds go again at the floorplan.
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# The units that get a placement region stay modules, so that their combinational cells carry the unit's name as
# their flops do and the region holds all of them. A flat netlist names only the flops. The rest is flattened as
# before, which keeps the names that the constraints and the crossing checks use. The same script maps register
# arrays to flops, so that every flop keeps the word and bit of its RTL register.
export SYNTH_HIERARCHICAL    = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/keep_units.tcl

# FLOORPLAN
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/floorplan_outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pin_place.tcl
export MAKE_TRACKS         = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL       = $(FLOW_SCRIPTS)/fastroute.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/placement_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/after_global_place.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/before_detail_place.tcl

# PLACEMENT
# Timing-driven global placement stays off, as scan insertion on this kit needs. Before repair its view would be
# ruled by the unbuffered reset and scan_en nets in any case.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60

# CLOCK TREE
# The kit allows a fanout of 8 on every net, clocks included. Leaves of six leave room for ECO flops, and a buffer
# at every branch point keeps the upper levels and the trees behind the clock gates within the limit. CTS_ARGS
# replaces the stock flags, so clustering and clock net repair are named again. The tree builder's latency balancing
# stays off (-no_insertion_delay), since it strings delay buffers ahead of the free registers. The hook after the
# tree moves each clock gate to an earlier tap instead. The chains are stitched and the SRAM clock pins set aside
# before the tree is built; afterwards they get their own early branch, and the constraints are read again so that
# the port budgets follow the tree before setup and hold repair.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 6 -distance_between_buffers 200 \
  -branching_point_buffers_distance 50 -no_insertion_delay -repair_clock_nets
export HOLD_SLACK_MARGIN = 0.05
export PRE_CTS_TCL       = $(FLOW_SCRIPTS)/before_clock_tree.tcl
# CTS_BAND_TAPS = 1 gives core_clk a trunk up the spine and a tap for every band and side, and the tree builder
# builds below the taps only (clock_band_taps.tcl, runs/clock_bands_trial.rst), so that no tree net crosses an SRAM
# wall (runs/route_sixth.rst).
export CTS_BAND_TAPS ?= 1
export POST_CTS_TCL      = $(FLOW_SCRIPTS)/after_clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BACKEND_SDC       = $(PROJECT_ROOT)/flow/constraints/ah_transform.flow.sdc

# LAYER PARASITICS
# LAYER_RC_FITTED = 1 reads the wire capacitance fitted to the routed block and scaled for each corner
# (layer_parasitics.tcl) in every stage instead of the platform's values. The released pass ran without it.
export LAYER_RC_FITTED ?= 0
ifeq ($(LAYER_RC_FITTED),1)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_parasitics.tcl
endif

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/before_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/after_global_route.tcl

# Repair at global route follows the stock stage, and then GRT_REPAIR_ROUNDS rounds of repair each on a full route of
# the block, with a last full route for detailed routing to follow (after_global_route.tcl): the stage's estimate after
# its incremental route does not read the routes that it keeps (runs/route_fourth.rst). Hold is repaired on the guides
# only where GRT_HOLD_REPAIR is 1; on the third pass that placed 38 buffers in four minutes for 1,166 endpoints.
# The stage's antenna repair is left out: at global route it inserted 1,210 diodes and then spent over 50 minutes in
# the router's incremental maze routing (GlobalRouter::repairAntennas, updateDirtyRoutes) without finishing. Diodes go
# in on the routed block instead (make do-antenna, flow/scripts/antenna_repair.tcl).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export SKIP_INCREMENTAL_REPAIR = 0
# Detailed routing stops after round 30. In the second pass the violations fell from 43,371 to 102 in the first twelve
# rounds and then by a few dozen a round; the timing ECO stage's router rounds take what is left.
export DETAILED_ROUTE_END_ITERATION = 30
export GRT_REPAIR_ROUNDS ?= 2
export GRT_REPAIR_PASSES ?= 5
export GRT_HOLD_REPAIR  ?= 0
export GRT_HOLD_MARGIN  ?= 0.08
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# FILL
# Plain fill only. The kit's decap cells break M1.b beside some cells.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
