.PHONY: place-lane place-top views-lane stitch-lane stitch-top \
  check-floorplan check-floorplan-lane check-floorplan-top

LANE := build/ahm_lane
TOP := build/ahm_top
PNR := flow/pnr
PNR_COMMON := $(PNR)/platform.tcl $(PNR)/netlist.tcl $(PNR)/scan_rules.tcl $(PNR)/scan_swap.tcl
PLACE_DENSITY ?= 0.60
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit

# a stage keeps its log, and on failure the end of it is printed
define pnr_stage
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME must point at OpenROAD-flow-scripts" >&2; exit 1; }
	@mkdir -p $(@D)/logs
	@echo "$(2) -> $@"
	@$(1) $(OPENROAD) $(2) > $(@D)/logs/$(basename $(@F)).log 2>&1 \
	  || { tail -40 $(@D)/logs/$(basename $(@F)).log; exit 1; }
endef

# lane
place-lane: $(LANE)/place/3_place.odb

$(LANE)/place/1_floorplan.odb: $(LANE)/synth/1_synth.v $(PNR)/lane_floorplan.tcl $(PNR_COMMON)
	$(call pnr_stage,NETLIST=$< OUT_DIR=$(@D),$(PNR)/lane_floorplan.tcl)

$(LANE)/place/2_pdn.odb: $(LANE)/place/1_floorplan.odb $(PNR)/lane_pdn.tcl
	$(call pnr_stage,OUT_DIR=$(@D),$(PNR)/lane_pdn.tcl)

$(LANE)/place/3_place.odb: $(LANE)/place/2_pdn.odb $(LANE)/synth/1_synth.sdc $(PNR)/place.tcl
	$(call pnr_stage,OUT_DIR=$(@D) SDC=$(LANE)/synth/1_synth.sdc PLACE_DENSITY=$(PLACE_DENSITY),$(PNR)/place.tcl)

stitch-lane: $(LANE)/place/3_scan.odb

$(LANE)/place/3_scan.odb: $(LANE)/place/3_place.odb $(PNR)/scan_stitch.tcl
	$(call pnr_stage,IN_DB=$< OUT_DB=$@ SCAN_CHAINS="0:clk 1:clk",$(PNR)/scan_stitch.tcl)

# lane views for the top, one corner a session
LANE_VIEWS := $(LANE)/views
LANE_VIEW_SOURCE ?= $(LANE)/place/3_place.odb

views-lane: $(LANE_VIEWS)/ahm_lane.lef $(LANE_VIEWS)/ahm_lane_SS.lib $(LANE_VIEWS)/ahm_lane_TT.lib $(LANE_VIEWS)/ahm_lane_FF.lib

view_inputs := $(LANE_VIEW_SOURCE) $(LANE)/synth/1_synth.sdc $(PNR)/lane_views.tcl $(PNR)/platform.tcl

# the slow session writes the abstract too
$(LANE_VIEWS)/ahm_lane_SS.lib $(LANE_VIEWS)/ahm_lane.lef &: $(view_inputs)
	$(call pnr_stage,CORNER=SS PLACE_DB=$(LANE_VIEW_SOURCE) SDC=$(LANE)/synth/1_synth.sdc VIEWS_DIR=$(@D),$(PNR)/lane_views.tcl)

$(LANE_VIEWS)/ahm_lane_%.lib: $(view_inputs)
	$(call pnr_stage,CORNER=$* PLACE_DB=$(LANE_VIEW_SOURCE) SDC=$(LANE)/synth/1_synth.sdc VIEWS_DIR=$(@D),$(PNR)/lane_views.tcl)

# top
place-top: $(TOP)/place/3_place.odb

TOP_VIEWS := $(LANE_VIEWS)/ahm_lane.lef $(LANE_VIEWS)/ahm_lane_SS.lib

$(TOP)/place/1_floorplan.odb: $(TOP)/synth/1_synth.v $(TOP_VIEWS) $(PNR)/top_floorplan.tcl $(PNR_COMMON)
	$(call pnr_stage,NETLIST=$< LANE_VIEWS=$(LANE_VIEWS) OUT_DIR=$(@D),$(PNR)/top_floorplan.tcl)

$(TOP)/place/2_pdn.odb: $(TOP)/place/1_floorplan.odb $(PNR)/top_pdn.tcl
	$(call pnr_stage,LANE_VIEWS=$(LANE_VIEWS) OUT_DIR=$(@D),$(PNR)/top_pdn.tcl)

$(TOP)/place/3_place.odb: $(TOP)/place/2_pdn.odb $(TOP)/synth/1_synth.sdc $(PNR)/place.tcl
	$(call pnr_stage,LANE_VIEWS=$(LANE_VIEWS) OUT_DIR=$(@D) SDC=$(TOP)/synth/1_synth.sdc PLACE_DENSITY=$(PLACE_DENSITY),$(PNR)/place.tcl)

stitch-top: $(TOP)/place/3_scan.odb

$(TOP)/place/3_scan.odb: $(TOP)/place/3_place.odb $(PNR)/scan_stitch.tcl
	$(call pnr_stage,LANE_VIEWS=$(LANE_VIEWS) IN_DB=$< OUT_DB=$@ SCAN_CHAINS="16:clk 17:pclk",$(PNR)/scan_stitch.tcl)

# floorplan and scan targets against the placed databases
LANE_CHECK_DB ?= $(LANE)/place/3_place.odb
TOP_CHECK_DB ?= $(TOP)/place/3_place.odb

# CI places only the lane, so its check is the lane's
check-floorplan: check-floorplan-lane

check-floorplan-lane: $(LANE_CHECK_DB)
	LEVEL=lane FLOORPLAN_DB=$(LANE)/place/1_floorplan.odb PLACE_DB=$(LANE_CHECK_DB) \
	  openroad -no_init -exit $(PNR)/check_floorplan.tcl

check-floorplan-top: $(TOP_CHECK_DB)
	LEVEL=top FLOORPLAN_DB=$(TOP)/place/1_floorplan.odb PLACE_DB=$(TOP_CHECK_DB) \
	  openroad -no_init -exit $(PNR)/check_floorplan.tcl

# layout pictures for runs/
.PHONY: images
images: runs/ahm_lane_place.png runs/ahm_top_place.png

build/%/place/3_place.def: build/%/place/3_place.odb flow/pnr/write_def.tcl
	IN_DB=$< OUT_DEF=$@ $(OPENROAD) flow/pnr/write_def.tcl > $@.log 2>&1

runs/ahm_lane_place.png: $(LANE)/place/3_place.def flow/pnr/layout_image.py
	DEF=$< PNG=$@ WIDTH=1400 HEIGHT=1100 klayout -zz -r flow/pnr/layout_image.py

runs/ahm_top_place.png: $(TOP)/place/3_place.def $(LANE_VIEWS)/ahm_lane.lef flow/pnr/layout_image.py
	DEF=$< PNG=$@ WIDTH=1600 HEIGHT=700 EXTRA_LEFS=$(abspath $(LANE_VIEWS)/ahm_lane.lef) klayout -zz -r flow/pnr/layout_image.py
