.PHONY: idle-power

# inputs, the routed databases by default
POWER_LANE_DB ?= build/ahm_lane/final/ahm_lane.odb
POWER_TOP_DB ?= build/ahm_top/final/ahm_top.odb
POWER_LANE_SPEF ?= build/ahm_lane/final/ahm_lane.spef
POWER_TOP_SPEF ?= build/ahm_top/final/ahm_top.spef
POWER_LANE_VIEWS ?= build/ahm_lane/views
POWER_LANE_SDC ?= constraints/ahm_lane.sdc
POWER_TOP_SDC ?= constraints/ahm_top.sdc
POWER_PERIOD_NS ?= 1.01725
POWER_DIR ?= build/power

# the limit of the floorplan document (Idle power), and a time-out in seconds
# for each step
POWER_IDLE_LIMIT ?= 0.15
POWER_TIMEOUT ?= 7200

power_scripts := tests/power
power_tool = timeout $(POWER_TIMEOUT)
power_inputs = $(POWER_LANE_DB) $(POWER_TOP_DB) $(POWER_LANE_SPEF) $(POWER_TOP_SPEF) \
  $(POWER_LANE_VIEWS)/ahm_lane_TT.lib $(POWER_LANE_SDC) $(POWER_TOP_SDC)
power_lanes := $(addprefix dut.u_lane,0 1 2 3 4 5 6 7)

idle-power: $(POWER_DIR)/ahm_lane.power $(POWER_DIR)/ahm_top.power $(power_scripts)/idle_check.tcl
	tclsh $(power_scripts)/idle_check.tcl $(POWER_DIR)/ahm_lane.power $(POWER_DIR)/ahm_top.power $(POWER_IDLE_LIMIT)

# The stamp changes with an input path or the contents of an input, so that a
# database given by another path is never taken for the last one.
$(POWER_DIR)/inputs.sha256: FORCE
	$(call stamp_write,echo '$(power_inputs) $(POWER_PERIOD_NS)'; sha256sum $(power_inputs))

FORCE:

# simulation netlists, each net named after its driving pin
$(POWER_DIR)/ahm_lane.v: power_db = $(POWER_LANE_DB)
$(POWER_DIR)/ahm_top.v: power_db = $(POWER_TOP_DB)
$(POWER_DIR)/ahm_lane.v $(POWER_DIR)/ahm_top.v: $(POWER_DIR)/inputs.sha256 $(power_scripts)/netlist.tcl $(power_scripts)/names.tcl
	POWER_DB=$(power_db) POWER_NETLIST=$@ $(power_tool) openroad -no_init -threads 2 -exit \
	  $(power_scripts)/netlist.tcl > $(@:.v=_netlist.log) 2>&1 || { tail -20 $(@:.v=_netlist.log); exit 1; }

power_flatten = $(power_scripts)/flatten.tcl tb/cells/ICGx1_ASAP7_75t_R.sv $(GATE_MODELS)

$(POWER_DIR)/ahm_lane_model.v: $(POWER_DIR)/ahm_lane.v $(power_flatten)
	POWER_TOP=ahm_lane POWER_NETLIST=$< POWER_CHILDREN= POWER_MODEL=$@ POWER_GATE_MODELS=$(GATE_MODELS) \
	  $(power_tool) yosys -q -l $(@:.v=.log) -c $(power_scripts)/flatten.tcl

$(POWER_DIR)/ahm_top_model.v: $(POWER_DIR)/ahm_top.v $(POWER_DIR)/ahm_lane.v $(power_flatten)
	POWER_TOP=ahm_top POWER_NETLIST=$< POWER_CHILDREN="ahm_lane $(POWER_DIR)/ahm_lane.v" POWER_MODEL=$@ POWER_GATE_MODELS=$(GATE_MODELS) \
	  $(power_tool) yosys -q -l $(@:.v=.log) -c $(power_scripts)/flatten.tcl

# the testbench on the two netlists
power_sim_sources = rtl/common/ahm_pkg.sv tb/sram/regfile_check_pkg.sv tb/ahm_tb.sv $(POWER_DIR)/ahm_top_model.v $(POWER_DIR)/ahm_lane_model.v \
  tb/sram/fakeregfile_64x64.sv tb/sram/fakeregfile_128x64.sv $(power_scripts)/activity.cpp

# The model is compiled once Verilator has exited, which returns its 10 GB
# before the compiler needs memory.
$(POWER_DIR)/sim/Vahm_tb: $(power_sim_sources)
	rm -rf $(@D)
	$(power_tool) verilator --cc --exe -j 4 --threads 1 --timing --timescale 1ps/1ps \
	  -Wno-fatal -Wno-lint -Wno-style --trace-vcd --top-module ahm_tb -Mdir $(@D) \
	  $(power_sim_sources) > $(POWER_DIR)/sim.log 2>&1 || { tail -20 $(POWER_DIR)/sim.log; exit 1; }
	$(power_tool) $(MAKE) -C $(@D) -f Vahm_tb.mk -j 4 >> $(POWER_DIR)/sim.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/sim.log; exit 1; }

# Activity of one instance over one window: the idle interval of the wake run,
# and the two phases of the workload run. Each run takes one thread, so
# make -j4 runs four side by side.
define power_activity
	@mkdir -p $(@D)
	@window=$$(tclsh $(power_scripts)/window.tcl $(2) tests/cases/$(1) $(POWER_PERIOD_NS)) || exit 1; \
	set -- $$window; echo "$(2) activity of $*: edges $$3 to $$4 of the $(1) run"; \
	$(power_tool) $(POWER_DIR)/sim/Vahm_tb +test=$(1) +period_ns=$(POWER_PERIOD_NS) +activity_scope=ahm_tb.$* \
	  +activity_file=$@.new +activity_from_ps=$$1 +activity_to_ps=$$2 > $(@:.vcd=.log) 2>&1 \
	  || { tail -20 $(@:.vcd=.log); exit 1; }; \
	grep -q '^BENCH PASS' $(@:.vcd=.log) || { tail -20 $(@:.vcd=.log); exit 1; }
	@mv $@.new $@
endef

power_activity_inputs = $(POWER_DIR)/sim/Vahm_tb $(power_scripts)/window.tcl

$(POWER_DIR)/activity/idle_%.vcd: $(power_activity_inputs) $(wildcard tests/cases/wake/*.hex)
	$(call power_activity,wake,idle)

$(POWER_DIR)/activity/workload_%.vcd: $(power_activity_inputs) $(wildcard tests/cases/workload/*.hex)
	$(call power_activity,workload,workload)

# standard-cell power of each level from its own database
power_session = CORNER=TT SIGNOFF_MODE=func POWER_PLATFORM=flow/pnr/platform.tcl POWER_ACTIVITY=$(POWER_DIR)/activity \
  POWER_RESULT=$@ POWER_WORK_DIR=$(@:.power=_power)
power_vcds = $(foreach run,idle workload,$(foreach path,$(1),$(POWER_DIR)/activity/$(run)_$(path).vcd))

# an input that changed since the netlists were written fails the session
power_inputs_unchanged = sed 1d $(POWER_DIR)/inputs.sha256 | sha256sum --check --quiet
power_report_inputs = $(POWER_DIR)/inputs.sha256 $(power_scripts)/power.tcl $(power_scripts)/names.tcl flow/pnr/platform.tcl

$(POWER_DIR)/ahm_lane.power: $(call power_vcds,$(power_lanes)) $(power_report_inputs)
	@mkdir -p $(@:.power=_power)
	@$(power_inputs_unchanged)
	$(power_session) POWER_LEVEL=lane POWER_DB=$(POWER_LANE_DB) POWER_SDC=$(POWER_LANE_SDC) POWER_SPEF=$(POWER_LANE_SPEF) \
	  POWER_INSTANCES="$(power_lanes)" $(power_tool) openroad -no_init -threads 2 -exit $(power_scripts)/power.tcl \
	  > $(@:.power=_power.log) 2>&1 || { tail -20 $(@:.power=_power.log); exit 1; }

$(POWER_DIR)/ahm_top.power: $(call power_vcds,dut) $(power_report_inputs)
	@mkdir -p $(@:.power=_power)
	@$(power_inputs_unchanged)
	$(power_session) POWER_LEVEL=top POWER_DB=$(POWER_TOP_DB) POWER_SDC=$(POWER_TOP_SDC) POWER_SPEF=$(POWER_TOP_SPEF) \
	  LANE_VIEWS=$(POWER_LANE_VIEWS) POWER_INSTANCES=dut $(power_tool) openroad -no_init -threads 2 -exit \
	  $(power_scripts)/power.tcl > $(@:.power=_power.log) 2>&1 || { tail -20 $(@:.power=_power.log); exit 1; }
