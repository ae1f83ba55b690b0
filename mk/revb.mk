.PHONY: revb-rtl test-revb test-revb-lane test-revb-top

# Revision B is revision A's RTL with eco/revision_b.patch applied to a copy.
# The patch must apply exactly, with neither fuzz nor offset, so that it stays
# a change of the frozen RTL that make rebuilds.
REVB_DIR := build/revb
REVB_PATCH := eco/revision_b.patch
revision_a_rtl := $(wildcard rtl/*/*.sv)

revb-rtl: $(REVB_DIR)/rtl.stamp

# The stamp of the inputs changes with the patch's path or the contents of
# the patch or of revision A's RTL, so that another patch is never taken for
# this one.
$(REVB_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(REVB_PATCH) $(revision_a_rtl) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REVB_DIR)/rtl.stamp: $(REVB_DIR)/inputs.sha256
	@rm -rf $(REVB_DIR)/rtl $@
	@mkdir -p $(REVB_DIR)
	cp -r rtl $(REVB_DIR)/rtl
	@patch -d $(REVB_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -i $(CURDIR)/$(REVB_PATCH) > $(REVB_DIR)/patch.log 2>&1 \
	  || { cat $(REVB_DIR)/patch.log >&2; echo "$(REVB_PATCH) does not apply to rtl/" >&2; rm -rf $(REVB_DIR)/rtl; exit 1; }
	@if grep -q -e offset -e fuzz $(REVB_DIR)/patch.log; then \
	  cat $(REVB_DIR)/patch.log >&2; echo "$(REVB_PATCH) applies only with an offset or fuzz" >&2; \
	  rm -rf $(REVB_DIR)/rtl; exit 1; \
	fi
	@cat $(REVB_DIR)/patch.log
	@touch $@

# bench, coverage and mutants on revision B's RTL
test-revb: test-revb-top test-revb-lane

test-revb-top: revb-rtl
	$(SIGNOFF) signoff/ahm_top_revb.toml --only lock,design,bench,coverage,mutants --out build/signoff/top-revb-bench

test-revb-lane: revb-rtl
	$(SIGNOFF) signoff/ahm_lane_revb.toml --only lock,design,bench,coverage,mutants --out build/signoff/lane-revb-bench

# revision B's lane synthesis, with revision A's script, settings and cells
.PHONY: synth-revb-lane
REVB_LANE := $(REVB_DIR)/ahm_lane
revb_lane_rtl = $(wildcard $(REVB_DIR)/rtl/common/*.sv $(REVB_DIR)/rtl/lane/*.sv)

synth-revb-lane: $(REVB_LANE)/synth/1_synth.v

$(REVB_LANE)/synth/inputs.sha256: $(REVB_DIR)/rtl.stamp FORCE
	$(call content_stamp,$(revb_lane_rtl) flow/synth/revb/ahm_lane.mk flow/synth/ahm_lane.mk $(synth_flow))
