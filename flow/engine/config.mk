ENGINE_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(ENGINE_DIR)/../..)

export DESIGN_NAME     = ah_icv_engine
export DESIGN_NICKNAME = ah_icv_engine
export PLATFORM        = ihp-sg13g2

export WORK_HOME ?= $(PROJECT_DIR)/build/engine_trial
export NUM_CORES ?= 4

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/ah_icv_engine.sv \
                       $(PROJECT_DIR)/rtl/ah_key_expand.sv \
                       $(PROJECT_DIR)/rtl/ah_mix_columns.sv \
                       $(PROJECT_DIR)/rtl/ah_sbox.sv \
                       $(PROJECT_DIR)/rtl/ah_clock_gate.sv
export SDC_FILE = $(ENGINE_DIR)/engine_trial.sdc

# SLOW CORNER ONLY
export LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# SYNTHESIS
# The default ABC script gives slow logic on this kit, and its buffers are stripped again
# before placement anyway.
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
export CORE_UTILIZATION  = 62
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN       = 20

# PLACEMENT
export PLACE_DENSITY = 0.70

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# REPAIR
# Repair aims past zero so that the trial shows how much the round loop has in hand.
export SETUP_SLACK_MARGIN = 0.3

# LOOP REPORT
export RUN_SCRIPT = $(ENGINE_DIR)/loop_path.tcl
export TRIAL_STAGE ?= 5_1_grt
export RUN_LOG_NAME_STEM = loop_$(TRIAL_STAGE)
