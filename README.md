# Inlay-AHM

Inlay-AHM is the array-health subspace tracker of a 64T64R massive-MIMO radio
unit. For each of up to 64 uplink subbands it tracks the rank-4 dominant
subspace of the 64-element array by projection-approximation subspace tracking
(PAST), and from the tracked weights and each snapshot's residual it flags
dead or noisy receive chains. It is one ASAP7 block at 983.04 MHz: a shared
top, `ahm_top`, and eight identical hardened lane partitions, `ahm_lane`, with
twelve SRAM macros each (96 in all). Snapshots arrive on a 128-bit
AXI4-Stream, reports leave on a 64-bit AXI4-Stream with a fault interrupt,
and configuration is APB3 on its own clock.

![routed top: two rows of four lanes about the spine, with the channel rows between them](runs/ahm_top_final.png)

The specification, interface, floorplan and verification plan are in `doc/`
(start at `doc/index.rst`). The records of the runs are in `runs/`, with the
table of runs in `runs/runs.rst`.

## Status at the commit that carries this README: at the RTL of the high-P restart `ahm_lane` and `ahm_lane_revb` are signed off; `ahm_top`'s layout passes 28 sign-off checks and fails `levels` (no sign-off run of the lane has judged this build's lane GDS); revision B's top, the own checks, the hand-offs and one whole `make signoff` are not finished

The lane's RTL changed again after Release 1.0 (specification, Arithmetic
and Bound on P). A gain out of range restarts its subband (the initial W and
P, no gain taken): a pass whose `h` or `d` would saturate, one with `d` of
2.0 or more on a high P (any diagonal part negative or 2.0 or more; new at
48c82e3, in place of a held P), and one with `y^H P y` of 0.5 or more on a
raised P (every diagonal part 4.0 or more). A pass with a clipped gain part
restarts P, and W as well where P was held. Before 48c82e3, 9 of 480 scenes
returning after 400 snapshots of another scene and 1,000 zero snapshots
(seeds 61 to 140 at 0.3 to 0.5, both `beta` values) grew the weight
columns and ended their 49th to 64th snapshots above 5% of their input
energy; now none does, nor any of 1,410 returning runs of `make tracking`
(`runs/returning_after_scene.rst`).

Tests of this RTL (each at the commit named):

- `make tracking` at 48c82e3: PASS, 1,410 returning scenes (seeds 61 to 140
  after another scene added); with the model of 5924c11 it fails at seed 78
  (0.3, `beta` = 0.97).
- Run `adapt` adds three scenes returning after another scene at both
  `beta` values; the generator rejects all three on the model of 5924c11
  (a4ab830).
- The bench on the RTL of a4ab830 (`signoff run --only lock,design,bench`):
  `ahm_lane` 15 of 15 items, `ahm_lane_revb` 15 of 15, `ahm_top` 16 of 16,
  `ahm_top_revb` 16 of 16; the runs take 151 to 162 s in all at each level.

Two `make signoff` runs of this RTL were made, each from an empty build
folder, since neither machine kept the other's; neither finished.

- The first, at 48c82e3 with the top's stages and the sign-off runs
  reading the flow of 0d423f4 and the cases of a4ab830, started 04:15 on
  2026-12-31 (`runs/returning_after_scene.rst`, "The layout"): synthesis
  9 min; lane layout and views 2 h 34 min (detailed routing 0 violations;
  the lane's setup stage read +13.5 ps at SS and +3.1 ps of hold and made
  no swap). Lane sign-off, by hand once the layout ended (`signoff run -j 6
  signoff/ahm_lane.toml --record`, 1 h 14 min): **SIGNOFF PASS, 28
  checks**. Revision B's lane ECO (edit step done, routing) and the top's
  layout (detailed routing 0 violations; its ECO in the flow's mode read
  -16.9 ps of hold at FF and +2.1 ps of setup, made 297 cells new or
  changed and was routing) were unfinished when that run was stopped.
- The second, at bb8c732 (same RTL, flow and cases), started 22:57 on
  2026-12-31 (`runs/high_p_rebuild.rst`): synthesis 13 min by hand ahead
  of it; lane layout and views 2 h 37 min with the same figures as the
  first (detailed routing 0 violations, setup +13.5 ps at SS, hold +3.1 ps,
  no swap). Revision B's lane ECO was in its third routing attempt (two
  stopped at a pin without an access point) and the top in its detailed
  routing (2 violations left) when the run was stopped, about 5 h 25 min in.

`make signoff` at 26f5232 stops in revision B's lane ECO: the routing rule
gives up after four attempts, each ended by DRT-1231 (a pin without an
access point) on a pin that the ECO did not touch. The detailed router
works in windows bounded by the lines of the global-routing grid; where a
window cuts a wire on a pin of its own net between the pin's last access
point and the end of the pin's shape, the router finds none of the pin's
access points inside the window and stops. The ECO's routing
(`flow/pnr/eco_route.tcl`, 1dd0eae) now takes the wires off every net so
placed before it routes (237 nets on revision B's lane) and routes them
afresh, on the access points that the edit session stored; revision B's
lane then routed in one attempt. A stage of threshold swaps follows that
routing (`eco/vt.odb`), because the new cone's gates load a net at the start
of the lane's slowest paths: setup came out of routing at -11.4 ps at SS
(`runs/eco_route_traps.rst`, `doc/eco.rst`).

The stages run on 2027-01-01 (main checkout, RTL of 48c82e3;
`runs/eco_route_traps.rst`), each by its own target or command:

- `make so-lane-layout` at 26f5232 (synthesis 8 min, then the lane's
  layout and views at 10 threads alone, 2 h 19 min): the same figures as
  the two runs above (detailed routing 0 violations, setup +13.5 ps at SS,
  hold +3.1 ps, no swap).
- Revision B's lane ECO (`make NUM_CORES=6 eco-revb eco-revb-cells`, the
  whole run's command), routing with 1dd0eae and the threshold-swap and
  final stages with 319374e: 81 cells added, 3
  removed, none moved (limit 150); routed in one attempt of 1 h 13 min
  (2,505 router markers after the first pass, 0 after the fourth, peak
  29.1 GB); 9 threshold swaps took setup at SS from -11.4 to +8.9 ps; hold
  +2.5 ps.
- `make NUM_CORES=4 equiv-revb` on that netlist: PASS (9 min 41 s).
- `signoff run -j 12 signoff/ahm_lane_revb.toml --record --out
  build/signoff/lane-revb` on that layout: unfinished (23 checks passed,
  none failed, when it was left running); the run below repeated it to
  the end.
- `signoff run -j 6 signoff/ahm_lane.toml --record` beside the first try
  of revision B's sign-off: 13 of its checks passed (slack 36 of 36 items,
  LVS, equivalence, grid) when it was stopped by hand after 13 min, so
  that revision B's run, whose first try the kernel had stopped for
  memory, could run alone; its record was not written, and the lane's
  rows in `runs/signoff.csv` stay those of the first run above.
- `make NUM_CORES=8 final-top` from 18:36: floorplan to global routing
  47 min; stopped two minutes into detailed routing, to keep memory for
  revision B's router.

The run of 2027-01-02 (`runs/kept_build_run.rst`, stage times generated
in `runs/kept_build_times.rst`): `make signoff` at 21423fd on the build
folder of the stages above, from 00:08. Synthesis and the lane's layout
were current. Revision B's lane ECO ran again (1 h 49 min, the same
figures as above: 237 nets taken off for the router's windows, routed in
one attempt, 81 added, 3 removed, 0 moved, setup +8.9 ps after 9 swaps),
its proof passed, its scan shift passed (2 chains, 9,148 shifts each) and
**`ahm_lane_revb` SIGNOFF PASS, 29 checks** (`signoff run -j 4
signoff/ahm_lane_revb.toml --record --out build/signoff/lane-revb` in that
run, 1 h 41 min). The top's detailed routing took 1 h 46 min (0
violations) and its ECO edit made 297 cells new or changed (hold -16.9 ps
at FF before it); its ECO routing was then stopped by the kernel for memory
beside the two lane sign-off runs, so the whole run failed after 3 h 39 min
(the flow at this commit runs those two one after the other and has the
top's sign-off wait for revision B's top). The lane's own sign-off in it was stopped by
hand, with none of its checks failed, to give the top's stage the memory;
its rows in `runs/signoff.csv` stay those of the first run above, whose
layout figures this one repeats. Then by hand: `make NUM_CORES=8
final-top` (1 h 33 min: ECO routing with 123 nets taken off for the
router's windows, one attempt of 1 h 23 min, 0 violations; clock stage
spread 94.2 ps at SS; one setup swap; setup +5.2 ps, hold +2.9 ps) and
`signoff run -j 12 signoff/ahm_top.toml --record`, from 04:27 at 6922249
after the pending row `ahm_top:slack` was taken out (a first run had
passed 36 of 37 slack items, failing only on that row): **`ahm_top`
SIGNOFF FAIL**, 28 checks passed (slack 36 of 36 items with setup +5.2 ps
at SS and hold +4.1 ps at FF; DRC, LVS, IR drop, routing, clocks, bench 16
of 16 and mutants among them) and `levels` failed: no sign-off run of
`ahm_lane` had judged the lane GDS of this build folder, because the
lane's own run in `make signoff` had been stopped (1 h 38 min, its DRC
beside revision B's top's routing).

Not run at this RTL: the lane's own sign-off on this build's lane GDS,
which the top's `levels` check needs, and with it a top sign-off run that
can pass (`signoff run -j 8 signoff/ahm_lane.toml --record` was started at
06:06 and was running when this commit was made); revision B's top (`make NUM_CORES=4 final-revb-top`
was started at 04:55 and was routing when this commit was made: its ECO
made 20 cells new, and 125 nets lost their wires for the router's windows,
so it routes the whole top again) and its sign-off, `make own-checks` and
both hand-offs, and a whole `make signoff` that ends. `make signoff` would
also still exit non-zero at `make own-checks` on the known spine-item miss
(below).

So the block is not signed off at all four levels at this commit. Release
1.0 (below) is the last design signed off at all four levels; its RTL is
from before the restart rule.

Targets at the high-P rule (figures from the runs above; where a level has
not been signed off with this RTL the row says so):

| target | required | measured | run |
|---|---|---|---|
| throughput | 28.3 M snapshots/s | 28.325 M snapshots/s (windows closing in both phases) | bench `workload` in the lane sign-off run above, and the bench runs at a4ab830 of all four levels |
| turnaround | at most 21 cycles | 21 (277 edges a snapshot) | the same |
| testbench | every run passes | lane 15 of 15 items (both revisions), top 16 of 16 (both) | lane sign-off run above; sign-off runs of `ahm_lane_revb` and `ahm_top` of 2027-01-02; bench runs at a4ab830 |
| coverage | 90% of lines and branches | lane 99.67% / 99.22%; top 99.80% / 99.55% | lane sign-off run above; CI's `make ci` at a4ab830 (top) |
| mutants | 26 of 30, 14 of 20 in control | lane 30 of 30, 19 of 20; top 28 of 30, 17 of 20 | lane sign-off run above; CI's `make ci` at a4ab830 (top) |
| clock | 983.04 MHz at SS | lane setup +13.5 ps, hold +3.4 ps at FF; revision B's lane +8.9 ps, +4.6 ps; top setup +5.2 ps, hold +4.1 ps, in a sign-off run that failed only on `levels` (slack 36 of 36 items) | lane sign-off run above; sign-off runs of `ahm_lane_revb` and `ahm_top` of 2027-01-02 (`runs/kept_build_run.rst`) |
| skew | at most 100 ps | lane port-register skew 15.9 ps (bar 50.9 ps); top: the sign-off's clocks check passes (16 of 16 items); the top's clock stage read a register clock spread of 94.2 ps at SS | lane sign-off run above; `ahm_top` sign-off run and `make NUM_CORES=8 final-top` of 2027-01-02 |
| clock slew | at most 60 ps at TT | lane 44.8 ps; top: within the limit (clocks 16 of 16 items) | lane sign-off run above; `ahm_top` sign-off run of 2027-01-02 |
| lane size | bar 81,000 logic cells | 79,884 logic cells | lane sign-off run above |
| routing | no overflow, no violation | lane (both revisions) and top: 0 router markers, sign-off DRC and LVS pass | lane sign-off run above; sign-off runs of `ahm_lane_revb` and `ahm_top` of 2027-01-02 |
| static IR drop | 1.0% lane, 2.0% top | lane 0.56% (3.9 mV); top 1.08% VDD (7.6 mV), 1.17% VSS | lane sign-off run above; `ahm_top` sign-off run of 2027-01-02 |
| revision B ECO | at most 150 lane cells added or moved | 81 added, 3 removed, 0 moved, 9 threshold swaps; routed with 0 violations; setup +8.9 ps at SS, hold +2.5 ps; the proof passes on the final netlist; SIGNOFF PASS | `make NUM_CORES=6 eco-revb eco-revb-cells` (routing at 1dd0eae, swap and final stages at 319374e) and `make equiv-revb` (`runs/eco_route_traps.rst`); the same figures in `make signoff` at 21423fd (`runs/kept_build_run.rst`) |
| idle power, SLVT, scan, flat timing, floorplan | see the release's table | not run on this layout | — |
| sign-off | SIGNOFF PASS at every level | `ahm_lane` PASS (28 checks); `ahm_lane_revb` PASS (29); `ahm_top` FAIL on `levels` alone (28 checks passed; the lane's own run had not judged this build's lane GDS); `ahm_top_revb` not run at this RTL (its layout unfinished) | lane sign-off run of the first run above; `runs/kept_build_run.rst` |

`runs/signoff.csv` holds `ahm_lane`'s rows from its run above (its
`--record`), `ahm_lane_revb`'s and `ahm_top`'s from their runs of
2027-01-02 (`runs/kept_build_run.rst`; the top's run failed on `levels`
alone), and `ahm_top_revb`'s are the
release's.

What changed since the release (each item says where it ran):

- The restart rule (a5999b4, c9863a6, 48c82e3, above and
  `runs/quiet_return.rst`, `runs/returning_scenes.rst`,
  `runs/returning_after_scene.rst`). `make tracking` runs 1,410 returning
  scenes side by side and stops on the models before each change.
  `model/restart_trials.py` carries the rules tried.
- Run `adapt` adds loud scenes returning to a held, raised or high P on
  fresh subbands at both `beta` values, after zero snapshots, noise alone
  or another scene, and two probes of the range (`d` past 2^32, a clipped
  gain part); it has 899,370 edges, and revision B's `floor` run repeats
  it after a reset of both domains, because the sign-off command allows a
  bench at most twelve runs and both revisions have twelve. The bench takes
  up to 262,144 stream beats a case.
- The top's ECO copies the buffer of a clock net whose register clock pins
  see more than 62 ps of slew at SS or FF, or gives a single sink a
  repeater (`ECO_CLOCK_SLEW`, runs of at most 70 um), and mends hold in the
  flow's mode, so that scan inputs are timed too (0d423f4). The top's clock
  stage holds the registers on its port paths within 24 ps before and
  44 ps after their mean late arrival at SS by threshold twins on their
  clock paths (`PORT_EARLY_PS`, `PORT_LATE_PS`), refusing a swap that
  leaves a moved pin below its margin and worse than before (0d423f4). A
  setup stage of threshold swaps follows it (`$(TOP)/eco/vt.odb`,
  `flow/pnr/vt_setup.tcl`, margin 5 ps). Of these, the ECO in the flow's mode ran on the top above; the clock stage's new check and the setup stage have not run.
- Revision B's patch is taken again against each new gain unit (last at
  48c82e3), and the equivalence pairs `h_high`'s bits with their `h_sum`
  twins by rule (5924c11).
- The workload's two measured phases each hold one window and its close at
  the reset `WINDOW`: 28.325 M snapshots/s (277.648 edges a snapshot, the
  pass itself still 277 edges), against 28.391 without closes. The first
  close after reset costs lane *k* 77 *k* edges more than a later close, so
  a phase over the first window after reset would give 28.11 M snapshots/s;
  the workload brings that close ahead of its phases.
- Flat timing fails a corner and mode on a negative worst setup or hold
  slack and then reports the failing paths, and `make own-checks` runs flat
  timing and the four-state reset check on revision B as well
  (`make flat-timing-revb xprop-revb`).
- The top's ECO stage gives hold buffers to the misses that its threshold
  swaps leave (`ECO_HOLD_BUFFERS`, margin 6 ps), and a stage of the top,
  `eco/clock.odb` (`flow/pnr/clock_spread.tcl`), keeps the top's register
  clock arrivals at SS within 98 ps by faster twins on the tree's delay
  buffers; it fails where it cannot (seen at a bound of 60 ps).
- The interface, integration notes and specification state eight outcomes
  that they left open (start-up access, reset of the bridge's capture,
  arbiter priority after reset, the first chain check, waiting checks, the
  close edge, `WINDOW` lowered below the count, and an initialisation of
  every subband against a single one).
- Scripts of ECOs that the new layout no longer needs: the top of 432be88
  and of c9863a6 were laid out with the flow of their commits; no separate
  ECO script or metal-change patch outside the flow was made for them.

## Release 1.0 and the previous RTL

Release 1.0 is 5ff33b0 (tag `release-1.0`). Every figure in the targets table below, all of them of the RTL before the restart rule,
comes from one
`make signoff` in a clean clone of aca75f0, with `build/` linked to an empty
folder, on this machine (15 cores, 48 GB), started 16:44 on 2026-12-27 and
ended, every stage done, 6 h 14 min later (`runs/clean_run.rst`, stage
times in `runs/clean_run3_times.rst`). 5ff33b0 differs from aca75f0 only
in the README and in records under `runs/` that no stage reads; the run's
`--record` left `runs/signoff.csv` unchanged. The run rebuilt every level of
both revisions from the committed files and gave SIGNOFF PASS at all four
(`ahm_lane` 28 checks, `ahm_lane_revb` 29, `ahm_top` 29, `ahm_top_revb`
30), with final DEF and netlists byte-identical to those that had been
signed off stage by stage (lane at 92db9bf, top on its sixth pass at
8d9505f, revision B's lane at af56f63 and top at 24718b1). Its own checks
all passed and both hand-offs were built. Layout figures are at SS (0.63 V,
100 C) with 5% derates and 30 ps setup uncertainty; SRAM arcs are estimates
from the kit's typical-only views, and the top is timed with the lane's
Liberty views. `signoff run --release` was not run (it cannot take
`--record`, and it leaves the extra benches out of the mutant runs).

A later whole `make signoff`, in a clean clone of a166cd4 started 03:29 on
2026-12-28 (`runs/clean_run.rst`, "Fourth run"; stage times in
`runs/clean_run4_times.rst`), took 5 h 09 min with the top's sign-off runs
at `-j 12`. It gave SIGNOFF PASS at all four levels with every recorded
figure equal to the table's (its `--record` left `runs/signoff.csv`
unchanged), byte-identical final DEF and netlists, and both hand-offs, but
its own checks failed on one item, the floorplan check's spine item on the
top (3,322 unit cells outside the spine; below), so that run as a whole is
failed. 94674db differs from a166cd4 in the spine option of the top's
clock-tree script (`flow/pnr/top_cts.tcl`, taken only with
`TOP_PLACE_SPINE=1`; without it the script wrote a byte-identical clock-tree
database on that run's placed top) and in documents and records.

Between the release and 94674db (a whole `make signoff` ran at a166cd4,
above):

- The floorplan check's spine item follows the architecture's wording: a
  buffer or inverter that the flow inserted may stand in a channel or
  margin, any other cell there is a miss. It now also runs on the final
  databases of both levels as part of `make own-checks`
  (`make check-floorplan-final`), where the released top fails it with
  3,322 unit cells outside the spine (the lane passes all 15 items); so
  `make own-checks`, and with it `make signoff`, ends failed on that item
  while the released top stands (the whole run at a166cd4 did), the other
  own checks passing. At aca75f0 the check was not part of the own checks.
- A placement that keeps every unit in the spine (`TOP_PLACE_SPINE=1`, off
  by default) passes the item at placement but did not close at the
  clock-leaf and global-route stages in three tries (setup -205.5, -80.8
  and -56.3 ps after the global-route stage's repair;
  `runs/top_spine_first.rst`), so the flow keeps the released placement
  and its databases. The third try (f5dc78c) adds register taps at the
  lane columns for the top's plain flops (`flow/pnr/top_cts.tcl`, taken
  only with the option).
- The two top sign-off runs of `make signoff` take `-j 12` (was 6): the
  released top's run took 50 min at `-j 12` against 1 h 23 min at `-j 6`,
  SIGNOFF PASS with every figure equal to the recorded row, peak memory
  36.5 GB as at `-j 6` (`runs/clean_run.rst`, "Toward five hours").
- The own checks were tried at `-j 8` and ran out of memory (48.1 GB:
  flat timing's sessions beside both power models' compiles), so they keep
  their share of `make signoff`'s four job slots.
- A stage of `make signoff` that fails logs when it failed, and
  `flow/wall_times.py` lists it as failed after its time.

Lane: setup +12.0 ps at SS, hold +1.6 ps at FF, 98,526 placed cells, clock
skew 48.9 ps (`runs/lane_fifth_pass.rst`). Revision B adds 66 cells and
removes 2 (none moved, bound 150), routes with 0 violations and signs off
with setup +12.3 ps and hold +2.0 ps; `make equiv-revb` proves its routed
netlist equal to revision B's RTL, and fails on a one-gate mutant
(`make equiv-revb-mutant` at 063990c, not part of `make signoff`;
`runs/revision_b_eco.rst`).

Top (`runs/top_sixth_pass.rst`): the lane's Liberty views carry the earliest
clock-to-output arc beside the latest, the top was laid out on them, and the
ECO stage mends the last hold miss (a scan input, -5.4 ps at FF) by a
threshold swap that changes no wire. Sign-off: setup +9.4 ps at SS, hold
+3.1 ps at FF; flat timing: setup +10.6 ps, hold +17.7 ps at SS and +1.6 ps
at FF, skew 98.1 ps at SS and 100.0 ps at FF (limit 100 ps).

Revision B's top (`runs/revision_b_top.rst`) is revision A's top database
with revision B's lane views: the top's ECO and final stages change nothing,
the frozen check against revision A's final DEF finds 0 cells added,
removed, resized or moved and 0 nets rerouted, and its timing is revision
A's.

| target | required | measured (revision A; revision B where it differs) | run |
|---|---|---|---|
| throughput | 28.3 M snapshots/s | 28.391 M snapshots/s at both levels and revisions | bench `workload` in the four sign-off runs of `make signoff` at aca75f0 |
| turnaround | at most 21 cycles | 21 (277 cycles a snapshot in both phases) | top sign-off runs of `make signoff` at aca75f0 |
| testbench | every run passes | lane 15 of 15 items, top 16 of 16, both revisions | sign-off runs of `make signoff` at aca75f0 |
| gate-level runs | every run from three random starts and from all ones | 24 of 24 at each level, both revisions | sign-off runs of `make signoff` at aca75f0 |
| coverage | 90% of lines and branches | lane 100% / 99.6% (both); top 100% / 99.8% (427 of 428 branches; B 429 of 430) | sign-off runs of `make signoff` at aca75f0 |
| mutants | 26 of 30, 14 of 20 in control | lane 29 of 30, control 19 of 20 (both); top 27 of 30, control 18 of 20 (B 26 of 30, 18 of 20) | sign-off runs of `make signoff` at aca75f0 |
| clock | 983.04 MHz (1017.25 ps) at SS | lane setup +12.0 ps, hold +1.6 ps at FF (B +12.3, +2.0); top setup +9.4 ps, hold +3.1 ps (both) | sign-off runs of `make signoff` at aca75f0 |
| flat timing | (own check) | setup +10.6 ps at SS; hold +17.7 ps at SS and +1.6 ps at FF in both modes | `make flat-timing` in `make signoff` at aca75f0 |
| insertion delay | at most 595 ps | flat 478.9 to 577.0 ps at SS, 290.9 to 390.9 ps at FF | `make flat-timing` in `make signoff` at aca75f0 |
| skew | at most 100 ps | flat 98.1 ps at SS, 100.0 ps at FF; lane alone 48.9 ps (B 49.4); top port skew 34.4 ps at SS (bar 50.9 ps) | `make flat-timing` and sign-off runs of `make signoff` at aca75f0 |
| clock slew | at most 60 ps at TT (sign-off) | lane 45.9 ps, top 52.1 ps | sign-off runs of `make signoff` at aca75f0 |
| lane size | bar 81,000 logic cells | 79,987 logic cells, 8,826 registers (B 80,447, 8,831) | lane sign-off runs of `make signoff` at aca75f0 |
| lane outline | 193.104 x 146.070 um | 193.104 x 146.070 um; 98,526 placed cells (B 98,590), 60.0% of the core | lane sign-off runs of `make signoff` at aca75f0 |
| top outline | 816.048 x 331.020 um | 816.048 x 331.020 um; 29,182 placed cells | top sign-off runs and `make util-top` in `make signoff` at aca75f0 |
| routing | no overflow, no violation | 0 overflow and 0 router markers at both levels; sign-off DRC and LVS pass at every level | global-route logs of the layouts and sign-off runs of `make signoff` at aca75f0 |
| SLVT share | at most 28% of cells | lane 0.82%, top 0.28% | `make slvt-lane slvt-top` in `make signoff` at aca75f0 |
| scan chains | two a lane, 18 at the top | lane 2 chains, 9,114 shifts each (B 9,124); all 18 chains of the top with the lane's netlist, 15,182 shifts each | `make scan-sim-lane scan-sim-top scan-sim-revb` in `make signoff` at aca75f0 |
| utilisation | (own check) | lane 52.3% of the free rows placed, 56.1% final; top 12.1% placed, 13.5% final | `make util-lane util-top` in `make signoff` at aca75f0 |
| idle power | at most 15% of full load | A 1.93% (4.355 against 225.263 mW standard-cell power); B 1.97% (4.430 against 225.371 mW) | `make idle-power idle-power-revb` in `make signoff` at aca75f0; `runs/idle_power.rst` |
| static IR drop | 1.0% lane, 2.0% top | lane 0.55% VDD (3.86 mV), 0.54% VSS; top 1.00% VDD (7.0 mV), 0.91% VSS (both) | sign-off runs of `make signoff` at aca75f0 |
| revision B ECO | at most 150 lane cells added or moved | 66 added, 2 removed, 0 moved; routed with 0 violations; the proof passes on the routed netlist | `make eco-revb-cells equiv-revb` and the revision B lane sign-off run in `make signoff` at aca75f0; the proof's failure on a one-gate mutant: `make equiv-revb-mutant` at 063990c |
| revision B on RTL | bench, coverage and mutants as revision A | lane 15 of 15 items, 100% / 99.6%, 29 of 30 and 19 of 20; top 16 of 16, 100% / 99.8%, 26 of 30 and 18 of 20 | revision B's sign-off runs of `make signoff` at aca75f0 |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at both levels of both revisions in one run | `make signoff` at aca75f0 (`runs/clean_run.rst`) |

RTL freeze: the RTL is frozen as it stands at 6fe080c, with three later
changes. A simulation-only check in `rtl/lane/ahm_lane.sv` (the output-queue
assertion is armed at the first reset) is not read by synthesis. The gain
unit holds P at a diagonal ceiling of 2^27 (design review R14), which the
release's lane layout includes. The restart of a gain out of range (a5999b4,
for the failing returns of `runs/quiet_return.rst`), its raised-P and
held-P clipping tests (c9863a6, `runs/returning_scenes.rst`) and its high-P
test (48c82e3, `runs/returning_after_scene.rst`) came after the release.
Any further change needs a reason from a report, a review or a failing
test.

Open items, each in `signoff/pending` or below:

- Item of the rebuild, at the RTL of 48c82e3 (status above): the lane's
  own sign-off on this build's lane GDS and a top sign-off run after it
  (the top's run failed on `levels` alone; the lane's passed run judged
  the GDS of an earlier build folder with the same layout figures),
  revision B's top and its sign-off, the own checks and both hand-offs
  have not run to their end, and no whole `make signoff` of this flow has
  ended. Row `rebuild_48c82e3` in `signoff/pending`.
- Returning scenes (`runs/returning_after_scene.rst`): from reset, 14 of
  480 fresh linear-array scenes (seeds 61 to 140, 0.3 to 0.5) end with a
  sine above 0.2, and 2 of 240 planar ones end their 64th snapshot above
  5%, under the rule of 48c82e3 as under those before it. A scene that
  returns after another scene and only 300 zero snapshots at `beta` =
  0.99 tracks the new scene at the pace of `beta`, and 58 of 720 such
  scenes end their 64th snapshot above 5% (up to 0.19) under every rule
  tried; the specification claims recovery by the 64th snapshot only after
  1,000 zero snapshots.
- Weak scenes restart in steady tracking a little more often than under the
  rule of 97b2a27: 29 against 16 restarts after the 64th snapshot in 960
  model runs at amplitudes 0.03 and 0.1 (8 of 80,640 passes from reset, all
  at 0.03 and `beta` = 0.97); the high-P test of 48c82e3 adds none, and
  no sine above 0.2.
- The lane's hold at FF is +3.4 ps at this RTL, within the 4 to 6 ps by
  which flat timing can read a block's hold worse.
- The lane-to-top hold margin is thin by construction: the top balances
  its registers to the lanes' mean register arrival, so a path from a
  lane's output register straight into a top register has little more than
  the clock-to-output time. After routing, 58 of them missed by up to 8.6 ps
  and took 173 hold buffers; sign-off now reads +5.0 ps at FF.
- The ECO's routing at the top goes over the whole design: on the top of
  2027-01-02 it took the wires off 123 nets for the router's windows
  besides the ECO's 541 and routed for 1 h 23 min at 8 threads (0
  violations); revision B's top, whose ECO changes 20 cells, takes the
  wires off 125 nets and routes the whole top again. The tail rule (within
  0.054 um of a shape's end) is wider than the cut that was seen (11 nm);
  on revision B's lane it took 237 nets, a few of them scan enable nets of
  about 50 pins.
- Revision B's lane ECO, routing included, takes about 1 h 40 min to
  1 h 49 min on this machine, and its routing (1 h 13 min at 6 threads) goes over the whole
  lane; revision B's hold after it is +2.5 ps at FF, thinner than revision
  A's +3.1 ps.
- Revision B's lane ECO takes two committed files by date, not content
  (`flow/eco/revision_b_cone.tcl` and `constraints/ahm_lane.sdc` in
  `mk/revb.mk`), so a new checkout over an existing build folder starts it
  again; a clean build is not affected.
- No case drives a part of `h` past its range alone, and none can: while P
  is positive semidefinite below its ceiling, a part of `h` passes its range
  only where `d` passes its own (`runs/quiet_return.rst`, "The range of
  `h`"). So the lane's mutant that holds the flag of `h`'s third part at 0
  (`h_clipped[2]`) survives every input (CI's `make ci` at 3ce26de, and
  the lane sign-off runs at 0a2c74a).
- Mutant survivors without a better test yet: in the lane's runs at
  c9863a6 and in CI's `make ci` at a4ab830, in control, `init_every` held
  at 1 in the initialisation's matrix enable (every other of the 50 drawn
  caught); in CI's top run at a4ab830, bit 0 of a weight
  array's `row_index[8]` held at 0 in the projection read, the ingress's
  `held[lane] != 0` inverted in `lane_wake`, and in control the gain unit's
  `gain_rank[2] == 0` held at 0 in the capture of `gain_hold`, the matrix
  update's step-3 condition held true for `tree_extra`, and a condition of
  the control's projected flags inverted. Each run's score meets its limit.
- At a small `beta` the held-P rule restarts often (36 of the 242 passes of
  the model's `faults` run at 0.625, its final stimulus), because the
  steady `y^H P y` is near `(1 - beta) / beta` a rank.
- Above the stated range, at amplitude 0.6, 2 of 80 runs of the model's
  sweep at 3ce26de end with a sine above 0.2 (0.2227 and 0.2603, P positive
  definite); every run from 0.03 to 0.5 passes (`runs/quiet_return.rst`).
- The bench's runs take 151 to 162 s in all at each level (bench runs at
  a4ab830 beside the lane's layout), over the 40 s that the sign-off
  command notes as slowing gate-level runs and mutants, because `adapt`
  grew to 899,370 edges and revision B's `floor` repeats it.

- The bound of about five hours for one `make signoff` on this machine (15
  cores, 48 GB): the whole run at a166cd4 took 5 h 09 min (synthesis 4 min,
  lane layout 1 h 00 min, top layout 1 h 01 min beside revision B's lane
  ECO, lane sign-off runs 31 and 29 min, the two top sign-off runs at
  `-j 12` 50 and 53 min one after the other, own checks 49 min), against
  6 h 14 min for the release run; the sign-off of all four levels passed in
  it, but that run is failed on its own checks' spine item (next item), so
  no whole run is both passed and within the bound yet
  (`runs/clean_run.rst`, "Fourth run"). The run of the restart rule was
  made in two parts and stopped (`runs/restart_run.rst`).
  The runs of the RTL of 48c82e3 are slower: the lane's layout took
  2 h 34 min and 2 h 37 min, its detailed routing alone 1 h 29 min at
  10 threads, and revision B's lane ECO's routing stopped twice at a
  pin without an access point, the second time after 1 h 25 min (`runs/high_p_rebuild.rst`).
  On the flow of 21423fd the top's detailed routing took 1 h 46 min and
  its ECO routing 1 h 23 min at 8 threads (`runs/kept_build_run.rst`).
- The lane's full ECO stage (`make eco-lane`, not part of the flow) reads
  40 clock nets that are named as cells without parasitics; the lane's
  threshold-swap stage renames them before it extracts.
- The spine item of the floorplan check fails on the top (3,306 unit
  cells at the restart rule's top). On the released top (the
  sixth pass's, which the release run rebuilt byte for byte): 3,322 of the
  top's unit cells stand in the channel and margin rows on its final
  database (3,256 at placement): the ingress in the south central channel,
  the APB slave, registers, report arbiter and part of the merge in the
  north one. Three placements that keep them in the spine did not close
  (above; `runs/top_spine_first.rst`): packed over the spine's full height
  about its centre, the clock-leaf stage stacked 612 delay buffers there and
  global routing detoured (setup -205.5 ps); spread along the spine, the
  top's register tree reached 619.5 ps at SS, over the 595 ps limit
  (setup -80.8 ps); spread, with register taps at the lane columns, the
  leaves met the limit (549.7 ps) but the ingress clock gate's enable, which
  comes from the stream ports, missed setup by 56.3 ps, the ingress's flops
  spanning 500 um of the spine. What limits it: a spine 30.24 um high holds
  the units either too densely for the crossing nets or too spread for the
  ingress's port-to-gate path. A placement region holding the ingress near
  its pins made global placement diverge at its first iteration (GPL-0304);
  not tried: its clock gate cloned per group of flops.
- The views' earliest arcs take the difference between the latest and the
  earliest path at the block's SDC load (10 fF) and apply it at every load
  of the table.
- The block holds about 830,000 cells (eight lanes and the top), against
  the 232,000 first estimated.
- `RANKS_PER_CYCLE` = 2 was not synthesised: the RTL issues one rank an
  edge, and 1 already gives the count nearest the 27,000 estimate.
- The merge writes its per-chain fault fields at constant indexes, because
  Verilator mis-simulates the part-select that Yosys makes of a variable
  index (all chains but 0 were lost in the mutant runs).
- `make handoff` (revision A) and `make handoff-revb` (revision B, with
  the ECO script, the patch, the proof's log, the ECO's count and both
  sign-off reports) were run in full (each level: GDS, LEF, Liberty at SS,
  TT and FF, netlist, SPEF, the routed database, SDC as written and by
  mode) by the release run at aca75f0.
- `make own-checks` at this commit includes the floorplan check on both
  final databases (`make check-floorplan-final`), and fails on the spine
  item as above; the release run's own checks did not include it.

## Building and testing

The project needs, as installed tools: `signoff` (the project's sign-off
command, required), OpenROAD-flow-scripts with OpenROAD and Yosys
(`FLOW_HOME`), Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run --only lock,design,bench,coverage,mutants` at both levels (the lane is tested where it stands, in every lane) |
| `make cases` | regenerates `tests/cases/` from the reference model, revision B's `floor` run included |
| `make revb-rtl` | revision B's RTL: `eco/revision_b.patch` applied to a copy of `rtl/` in `build/revb/rtl` (`doc/eco.rst`) |
| `make test-revb` | `make test` on revision B (`test-revb-lane`, `test-revb-top`) |
| `make synth-revb-lane` | revision B's lane synthesis, with revision A's script and settings |
| `make eco-revb` | the revision B ECO on revision A's routed lane (`REVA_LANE_DB`): cone, edits, routing of the changed nets, GDS and the count of cells added and moved |
| `make equiv-revb` | ABC proof of the ECO's netlist against revision B's RTL, registers and macros cut (`make equiv-revb-mutant` shows it failing on a netlist with one gate of the new cone changed) |
| `make scan-sim-revb` | scan shift through every chain of the ECO's lane |
| `make signoff-revb` | the ECO, its proof, `signoff run` of revision B's lane and its scan shift, then revision B's lane views, its top (`final-revb-top`) and `signoff run` of that top |
| `make views-revb-lane final-revb-top` | revision B's lane views, and revision B's top: the top's ECO and final stages on revision A's final top with revision B's lane views, and its GDS with revision B's lane layout |
| `make tracking` | the reference model's subspace tracking check against a floating-point recursion, with and without a quiet subband, and with scenes of amplitude 0.03 to 0.5 returning after 1,000 quiet snapshots from reset, after noise alone and after another scene, at both `beta` values |
| `make synth-lane synth-top` | synthesis through OpenROAD-flow-scripts |
| `make place-lane place-top` | floorplan, power grid, scan swap and placement of each level |
| `make stitch-lane stitch-top` | scan chains stitched by location |
| `make cts-lane route-lane final-lane` | clock tree, global and detailed routing, final database, GDS |
| `make eco-lane eco-top` | the ECO stage on the routed database: repair, legalisation of changed cells only, and new wiring of the changed nets (`ECO_HOLD=0` leaves hold out). The top's mends hold misses by threshold swaps alone (a cell takes the slower twin of its master, same footprint and pins, so no wire changes and the router is left out), in func mode, on parasitics extracted after the nets named as cells are renamed; its database is the one the top's final stage takes. The lane's final stage takes the database of its setup ECO by threshold swaps (`flow/pnr/vt_setup.tcl`, stage `5_3_vt`: faster twins on the paths below an 8 ps margin, no cell or wire added; it fails where a path below the margin is left), which is part of `make final-lane` |
| `make views-lane` | the lane's LEF, Liberty (one session a corner, each clocked output with its latest and its earliest clock-to-output arc) and GDS for the top |
| `make cts-top route-top final-top` | the same stages for the top |
| `make signoff` | every level of both revisions from the committed files, `signoff run --record` on each, the own checks and both hand-offs; stages that do not depend on each other run side by side at pinned thread counts, with the memory peaks kept apart (`mk/signoff.mk`), and each stage's start and end (or failure) go to `build/wall_times.tsv` (`python3 flow/wall_times.py build/wall_times.tsv "make signoff"` writes the table for `runs/`) |
| `make own-checks` | the own checks: `scan-sim-lane scan-sim-top xprop xprop-revb sram-check slvt-lane slvt-top util-lane util-top check-floorplan-final flat-timing flat-timing-revb idle-power idle-power-revb` (scan shift through every chain, four-state reset of both revisions, the SRAM models' read and write check, SLVT share, utilisation, the floorplan check on both final databases, flat timing and idle power of both revisions) |
| `make flat-timing` | flat timing, insertion delay and skew across both levels at SS and FF in both modes, on the final lane and top. A corner and mode fails on a negative worst setup or hold slack (or none timed), on insertion delay or skew over its limit and on a clock pin without an arrival, and in shift also where an arrival differs from func mode. Reports go to `build/flat/`, and a failing one stays as `CORNER_MODE.rpt.new` with the worst failing paths |
| `make flat-timing-revb` | the same on revision B's ECO'd lane (`build/revb/ahm_lane/final`) under its top (`build/revb/ahm_top/final`), which times the floor inputs into the lanes' new flops, with reports in `build/flat-revb/` |
| `make xprop-revb` | the four-state reset check of `make xprop`, which takes revision A's synthesised netlists, on the netlists that revision B hands over (the ECO'd lane's and its top's), in `build/revb/checks/xprop/` |
| `make check-floorplan` | holds the placed lane to the floorplan and scan targets (`check-floorplan-top` the placed top; `TOP_PLACE_SPINE=1` places the top's units in the spine, an attempt that does not close yet) |
| `make early` | `signoff run --early` on each level |
| `make ci` | what CI runs (`.ci/run`) |
| `make images` | the layout pictures in `runs/` |
| `make handoff` | GDS, LEF, Liberty (one session a corner), netlist, SPEF (one RC corner serves SS, TT and FF), the routed database, and the SDC as written and as each mode resolves it on the final database, of each level in `build/handoff/` |
| `make idle-power idle-power-revb` | idle against workload standard-cell power on the final databases, of revision A and of revision B (its lane under the same top) |

Stages redo when the contents of their scripts or inputs change, not their
dates. `build/` may be a link to a cache folder; every result is rebuilt from
the committed files by these targets.
