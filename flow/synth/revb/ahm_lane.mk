include $(dir $(lastword $(MAKEFILE_LIST)))../ahm_lane.mk

# revision B's RTL is the patched copy that make revb-rtl writes
export VERILOG_FILES = $(PROJECT_DIR)/build/revb/rtl/common/ahm_pkg.sv \
                       $(filter-out %/ahm_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/build/revb/rtl/common/*.sv))) \
                       $(sort $(wildcard $(PROJECT_DIR)/build/revb/rtl/lane/*.sv))
