# The whole run: every level of both revisions from the committed files, the
# sign-off command on each, the project's own checks and the hand-off.
#
# Stages that do not depend on each other run side by side (make -j4 over the
# stage targets below), each at a pinned thread count, ordered so that the
# large memory peaks never meet on a 48 GB machine. Measured peaks: the
# lane's detailed routing about 30 GB and revision B's lane ECO, which routes
# the lane again, 29 GB; a top sign-off run 35 to 37 GB in its first half
# hour and about 20 GB after it, at -j 6 and at -j 12 alike (36.5 GB in
# its third minute at -j 12, sampled every 20 s); the top's detailed routing
# 12 GB; a lane sign-off run with the top's layout beside it at most 21 GB
# together. So:
# - the lane's layout runs alone;
# - revision B's lane ECO follows it, beside the top's early layout stages,
#   and waits for 32 GB free before it routes;
# - the two lane sign-off runs follow the ECO, one after the other, beside the
#   top's routing: in the make signoff of 2027-01-02 at 21423fd the kernel
#   stopped the top's ECO routing, at 9.1 GB, with both side by side at
#   -j 4 (ten minutes later they held 15.4 GB in their Python processes
#   and 12.4 GB in four gate-level compiles);
# - each top sign-off run starts only when no other sign-off run or router
#   is left (revision B's top routes again where its ECO changes a net), and
#   the two run one after the other;
# - the own checks and the hand-offs follow the last top sign-off run, and
#   share the run's four job slots. The own checks ran out of memory at -j 8,
#   with three flat timing sessions beside both power models' compiles (up
#   to 10.7 GB each).
# A top sign-off run has the machine to itself, so it takes 12 cores: its
# DRC runs one KLayout process a window (558 windows) within -j, and took
# 83 min at -j 6 and 50 min at -j 12, the whole run 1 h 23 min and 50 min
# (run record "One make signoff from a clean checkout").
# (The first clean run let the top's sign-off start beside revision B's
# lane ECO, and the kernel stopped the ECO's router at 46 GB in use.)
#
# Each stage's start and end go to $(WALL_LOG) in seconds since the epoch;
# flow/wall_times.py turns them into the run's record.
.PHONY: signoff signoff-stages so-synth so-lane-layout so-lane-signoff so-top-layout so-top-signoff \
  so-revb-lane so-revb-equiv so-revb-lane-signoff so-revb-views so-revb-top so-revb-top-signoff \
  so-own so-handoff so-handoff-revb

WALL_LOG := build/wall_times.tsv
SIGNOFF_RECORD ?= --record
# The routers' results depend on their thread count, so each layout stage
# runs at the count that built the signed-off databases: the lane's global
# and detailed routing at 10 (its fifth pass), the top at 8 (its sixth pass)
# and revision B's lane ECO at 6.
LANE_LAYOUT_CORES ?= 10
TOP_LAYOUT_CORES ?= 8
REVB_ECO_CORES ?= 6
LANE_SIGNOFF_JOBS ?= 4
TOP_SIGNOFF_JOBS ?= 12

# $(1) the stage's name in the record, $(2) its command; a stage that fails
# logs when it failed, so that the record keeps its time
define timed
	@mkdir -p $(dir $(WALL_LOG))
	@printf '%s\tstart\t%s\n' '$(1)' "$$(date +%s)" >> $(WALL_LOG)
	$(2) || { printf '%s\tfailed\t%s\n' '$(1)' "$$(date +%s)" >> $(WALL_LOG); exit 1; }
	@printf '%s\tend\t%s\n' '$(1)' "$$(date +%s)" >> $(WALL_LOG)
endef

signoff:
	@mkdir -p $(dir $(WALL_LOG))
	@rm -f $(WALL_LOG)
	@printf 'commit\t%s\t%s\n' "$$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" "$$(nproc)" >> $(WALL_LOG)
	$(call timed,whole run,$(MAKE) -j4 signoff-stages)

signoff-stages: so-handoff so-handoff-revb so-own

so-synth:
	$(call timed,synthesis (lane and top side by side),$(MAKE) -j2 NUM_CORES=4 synth-lane synth-top)

so-lane-layout: so-synth
	$(call timed,lane layout and views,$(MAKE) NUM_CORES=$(LANE_LAYOUT_CORES) final-lane views-lane)

so-revb-lane: so-lane-layout
	$(call timed,revision B lane ECO,ROUTE_MEMORY_GB=32 ROUTE_MEMORY_WAIT=120 $(MAKE) NUM_CORES=$(REVB_ECO_CORES) eco-revb eco-revb-cells)

so-revb-equiv: so-revb-lane
	$(call timed,revision B equivalence,$(MAKE) NUM_CORES=4 equiv-revb)

so-lane-signoff: so-lane-layout so-revb-lane
	$(call timed,lane sign-off,signoff run -j $(LANE_SIGNOFF_JOBS) signoff/ahm_lane.toml $(SIGNOFF_RECORD))

so-revb-lane-signoff: so-revb-equiv so-lane-signoff
	$(call timed,revision B lane sign-off,signoff run -j $(LANE_SIGNOFF_JOBS) signoff/ahm_lane_revb.toml $(SIGNOFF_RECORD) --out build/signoff/lane-revb)

so-revb-views: so-revb-lane
	$(call timed,revision B scan shift and lane views,$(MAKE) NUM_CORES=4 scan-sim-revb views-revb-lane)

so-top-layout: so-lane-layout
	$(call timed,top layout,$(MAKE) NUM_CORES=$(TOP_LAYOUT_CORES) final-top)

so-top-signoff: so-top-layout so-lane-signoff so-revb-lane-signoff so-revb-views so-revb-top
	$(call timed,top sign-off,signoff run -j $(TOP_SIGNOFF_JOBS) signoff/ahm_top.toml $(SIGNOFF_RECORD))

so-revb-top: so-top-layout so-revb-views
	$(call timed,revision B top,$(MAKE) NUM_CORES=4 final-revb-top)

so-revb-top-signoff: so-revb-top so-top-signoff
	$(call timed,revision B top sign-off,signoff run -j $(TOP_SIGNOFF_JOBS) signoff/ahm_top_revb.toml $(SIGNOFF_RECORD) --out build/signoff/top-revb)

so-own: so-revb-top-signoff
	$(call timed,own checks,$(MAKE) NUM_CORES=4 own-checks)

so-handoff: so-revb-top-signoff
	$(call timed,hand-off (revision A),$(MAKE) -j2 NUM_CORES=4 handoff)

so-handoff-revb: so-revb-top-signoff so-handoff
	$(call timed,hand-off (revision B),$(MAKE) -j2 NUM_CORES=4 handoff-revb)
