export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).sdc

export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc -hieropt
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 1017
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
