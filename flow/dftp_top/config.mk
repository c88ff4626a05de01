# ----------------------------------------------------------------------------
# config.mk : ORFS synthesis settings of the top level
# ----------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = dftp_top
export DESIGN_NICKNAME = dftp_top
export PLATFORM        = asap7

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE      = $(PROJECT_DIR)/constraints/dftp_top_func.sdc

# ----------------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------------

# The lane is a hard macro, read from its abstract and slow-corner timing view.
LANE_VIEW_DIR ?= $(PROJECT_DIR)/build/dftp_lane/views

export ADDITIONAL_LEFS = $(LANE_VIEW_DIR)/dftp_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEW_DIR)/dftp_lane_ss.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 813.8
export ADDER_MAP_FILE        :=
export SYNTH_ARGS             = -noabc
export SYNTH_HIERARCHICAL     = 0
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Layers, read by the top's own stages and checks
# ----------------------------------------------------------------------------

# M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
