export DESIGN_NAME = ahm_top
export DESIGN_NICKNAME = ahm_top
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The lanes are hardened blocks. Their ports come from a stub that the
# Makefile writes from the lane RTL, because elaborating eight lanes takes
# the frontend a quarter of an hour.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/common/ahm_pkg.sv \
                       $(filter-out %/ahm_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)) \
                       $(PROJECT_DIR)/build/ahm_top/synth/ahm_lane_ports.v
export SYNTH_BLACKBOXES = ahm_lane
export CLOCK_GATE_MIN_FLOPS = 4

# The merge's sums ring and the ingress credits and holds are memories whose
# ports reach several words at once. Their registers are named word by word
# as in the RTL, so that the netlist can be compared with it.
export SYNTH_MEMORY_WORD_NAMES = 1
