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

## Status

Revision A's lane and revision B's lane are signed off; the top of either
revision is not, by one hold endpoint at FF (-2.8 ps). This is the lane's
fifth layout pass and the top's fifth. The lane's figures come from its
whole sign-off run with `--record` on the databases built at 92db9bf
(`signoff run signoff/ahm_lane.toml -j 4 --record`, SIGNOFF PASS), revision
B's lane's from `signoff run signoff/ahm_lane_revb.toml -j 4 --record --out
build/signoff/lane-revb` at af56f63 on the ECO built by `make eco-revb` at
063990c (SIGNOFF PASS); both sets of figures are in `runs/signoff.csv`. The
top's come from its whole sign-off run on the databases built with the
scripts of fdc3e76 (`signoff run signoff/ahm_top.toml -j 4` at d6853fa,
stopped by the kernel for want of memory 21 minutes in, after 21 of its
checks had reported), revision B's top's from `signoff run
signoff/ahm_top_revb.toml -j 4 --out build/signoff/top-revb` at c340561 on
the same top with revision B's lanes (stopped the same way after 27 checks,
before DRC, the frozen check, levels and goals), and the flat figures from
`make flat-timing` at c340561. A second start of revision A's top run was
stopped with it; two top runs beside the CI run did not fit in memory. Layout figures are at SS (0.63 V, 100 C) with 5% derates and 30 ps
setup uncertainty; SRAM arcs are estimates from the kit's typical-only
views, and the top is timed with the lane's Liberty views.

Lane: every check passes at both revisions. Setup +12.0 ps at SS, hold
+1.6 ps at FF, 98,526 placed cells, clock skew 48.9 ps
(`runs/lane_fifth_pass.rst`). Revision B adds 66 cells and removes 2 (none
moved, bound 150), routes with 0 violations and signs off with setup
+12.3 ps and hold +2.0 ps; `make equiv-revb` proves its routed netlist equal
to revision B's RTL and fails on a one-gate mutant (`runs/revision_b_eco.rst`).

Top: port buffers now stand at their pins, a slow leaf's head buffer is a
BUFx12, and the port budgets' reference register is taken on global-route
parasitics with 15 ps more hold margin at the stream inputs
(`runs/top_fifth_pass.rst`). The fourth pass's misses at the stream inputs'
hold, the input ports' slew, the clock slew at TT and the scan crossings are
gone. Of the checks that have reported, the only miss is hold at FF in
func and shift: one scan input of a column input store, -2.8 ps
(`g_column[3].u_column/g_input[0].u_input/store[1][32]_reg/SI`). In
revision A's run, electrical and clocks also fail, each only because its
pending row from the fourth pass was still listed and nothing failed under
it; both rows are now removed. The ECO stage now routes in sessions of
its own, but on this pass its routing had not finished after two sessions
and was stopped, so the final database is the routed one.

| target | required | measured | run |
|---|---|---|---|
| throughput | 28.3 M snapshots/s | 28.391 M snapshots/s | bench `workload`, lane whole run at 92db9bf |
| turnaround | at most 21 cycles | 21 (277 cycles a snapshot in both phases) | bench `workload`, as above |
| testbench | every run passes | lane 15 of 15 items, top 16 of 16 | lane whole run at 92db9bf; top whole run of the fifth pass (revision A, d6853fa) |
| gate-level runs | every run from three random starts and from all ones | 24 of 24 at each level | lane whole run at 92db9bf; top whole run of the fifth pass |
| coverage | 90% of lines and branches | lane 100% / 99.6%; top 100% / 99.8% on the fourth pass; the fifth pass's top runs pass the check, with their figures not yet read out | lane whole run at 92db9bf; top whole runs of the fourth and fifth pass |
| mutants | 26 of 30, 14 of 20 in control | lane 29 of 30, control 19 of 20; top 27 of 30, control 18 of 20 on the fourth pass (revision B's top run of the fifth pass passes the check) | lane whole run at 92db9bf; top whole runs of the fourth and fifth pass |
| clock | 983.04 MHz (1017.25 ps) at SS | lane: setup +12.0 ps, hold +1.6 ps; top: hold -2.8 ps at FF (one scan input of a column input store), setup met | lane whole run; top whole run of the fifth pass |
| flat timing | (own check) | setup +12.0 ps at SS; hold -3.1 ps at SS and -26.8 ps at FF in both modes, from a lane's output queue into the top's latest register group | `make flat-timing` at c340561 |
| insertion delay | at most 595 ps | flat 481.3 to 576.7 ps at SS, 294.4 to 391.7 ps at FF | `make flat-timing` at c340561 |
| skew | at most 100 ps | flat 95.4 ps at SS, 97.4 ps at FF; lane alone 48.9 ps | `make flat-timing` at c340561; lane whole run |
| clock slew | at most 60 ps at TT (sign-off) | lane passes; top passes | lane whole run; top whole run of the fifth pass |
| lane size | bar 81,000 logic cells | 79,987 logic cells, 8,826 registers | lane whole run at 92db9bf |
| lane outline | 193.104 x 146.070 um | 193.104 x 146.070 um; 98,526 placed cells, 60.0% of the core | lane whole run at 92db9bf |
| top outline | 816.048 x 331.020 um | 816.048 x 331.020 um; 28,931 placed cells | top whole run of the fifth pass; `make util-top` at c340561 |
| routing | no overflow, no violation | 0 overflow and 0 router markers at both levels; sign-off LVS passes at both levels, DRC passes at the lane and passed at the top on the fourth pass | lane whole run; top whole runs of the fourth and fifth pass |
| SLVT share | at most 28% of cells | lane 0.82%, top 0.28% | `make slvt-lane` at 5c7fffb, `make slvt-top` at c340561 |
| scan chains | two a lane, 18 at the top | all 18 chains of the top with the lane's netlist shift clean (15,182 shifts each); revision B's lane 2 chains, 9,124 shifts each | `make scan-sim-top` at c340561; `make scan-sim-revb` at af56f63 |
| utilisation | (own check) | lane 52.3% of the free rows placed, 56.1% final; top 12.1% placed, 13.4% final | `make util-lane` at 5c7fffb, `make util-top` at c340561 |
| idle power | at most 15% of full load | 1.96% (4.421 against 225.167 mW standard-cell power) on the fourth pass; not measured on the fifth pass nor on revision B | `make -j2 NUM_CORES=4 idle-power` at 5c7fffb; `runs/idle_power.rst` |
| static IR drop | 1.0% lane, 2.0% top | lane 0.55% (3.86 mV); top 0.86% (6.05 mV) on the fourth pass; revision B's top run of the fifth pass passes the check | lane whole run; top whole runs of the fourth and fifth pass |
| revision B ECO | at most 150 lane cells added or moved | 66 added, 2 removed, 0 moved; routed with 0 violations; setup +12.3 ps, hold +2.0 ps; proof passes on the routed netlist and fails on a netlist with one gate of the cone changed | `make eco-revb` at 063990c, `make equiv-revb` and `make equiv-revb-mutant` at 063990c, revision B's lane run with `--record` at af56f63 (`runs/revision_b_eco.rst`) |
| revision B on RTL | bench, coverage and mutants as revision A | lane 12 of 12 runs, 100% / 99.6%, 29 of 30 and 19 of 20; top 12 of 12, 100% / 99.8%, 26 of 30 and 18 of 20 | `make test-revb-lane` at 1d2dc7c, `make test-revb-top` at 5a31f39 |
| sign-off | SIGNOFF PASS at every level | revision A's lane and revision B's lane SIGNOFF PASS; the tops of both revisions miss hold at FF by 2.8 ps on one endpoint (runs stopped for memory before DRC) | lane whole runs with `--record` at 92db9bf and af56f63; top whole runs of the fifth pass |

RTL freeze: the RTL is frozen as it stands at 6fe080c, with two later
changes. A simulation-only check in `rtl/lane/ahm_lane.sv` (the output-queue
assertion is armed at the first reset) is not read by synthesis. The gain
unit holds P at a diagonal ceiling of 2^27 (design review R14), which this
pass's lane layout includes. Any further change needs a reason from a
report, a review or a failing test.

Open items, each in `signoff/pending` or below:

- Top hold at FF: one scan input of a column input store, -2.8 ps in func
  and shift, in the runs of both revisions' tops. The ECO stage (now edits,
  then routing in sessions of their own) would add its hold buffer, but its
  routing had not finished after two sessions of 30 and 25 minutes, each
  reporting hundreds of markers over the whole design for 18 changed nets,
  and was stopped; why the router finds them was not found.
- The top's final stage takes the ECO's database since 7cf3b77, so `make
  final-top` now runs the ECO first; this pass's final database was written
  from the routed database, before that change.
- Neither top has a complete whole run on this pass: the kernel stopped
  revision A's run twice and revision B's once for want of memory (a top
  run takes about 15 GB; two of them beside another 15 GB job do not fit
  in the machine's 47 GB). DRC, the frozen check, levels and goals have not
  reported on this pass, and `--record` waits for a clean run of the top.
- Flat hold: -3.1 ps at SS and -26.8 ps at FF in both modes, from a lane's
  output queue into the top's latest register group (the stores of
  `g_column[1].u_column/g_input[1].u_input`), clocked 141 ps and 95 ps after
  the lane register. Flat skew is within its limit with less room than
  before (95.4 ps at SS, 97.4 ps at FF).
- `make check-floorplan-top` fails its spine item: 3,915 of the top's cells
  stand in the channel and margin rows, which were meant for port, repeater
  and repair buffers (65 on earlier passes).
- The lane holds +1.6 ps of hold at FF (revision B +2.0 ps), less than the
  4 to 6 ps by which flat timing can read a block's hold worse.
- Idle power was not measured on the fifth pass of the top nor on revision
  B's databases.
- The block holds about 830,000 cells (eight lanes and the top), against
  the 232,000 first estimated.
- `RANKS_PER_CYCLE` = 2 was not synthesised: the RTL issues one rank an
  edge, and 1 already gives the count nearest the 27,000 estimate.
- The merge writes its per-chain fault fields at constant indexes, because
  Verilator mis-simulates the part-select that Yosys makes of a variable
  index (all chains but 0 were lost in the mutant runs).
- Revision B (`doc/eco.rst`): its lane is signed off; its top
  (`make final-revb-top`: revision A's top with revision B's lane layout)
  was built and its run was stopped for memory (above).
- `make handoff handoff-revb` now lists, for each revision and level, GDS,
  LEF, Liberty at SS, TT and FF, netlist, SPEF, the routed database, SDC as
  written and by mode, and for revision B the ECO script, patch, proof log,
  cell count and sign-off reports. Only the lane's `func` SDC has been
  built so far; the complete hand-off has not been run. The release is not
  done.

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
| `make signoff-revb` | the ECO, its proof, `signoff run` of revision B's lane and its scan shift, then revision B's lane views, its top (`final-revb-top`: revision A's routed top with revision B's lane layout) and `signoff run` of that top |
| `make views-revb-lane final-revb-top` | revision B's lane views, and revision B's top from revision A's final top |
| `make tracking` | the reference model's subspace tracking check against a floating-point recursion, with and without a quiet subband |
| `make synth-lane synth-top` | synthesis through OpenROAD-flow-scripts |
| `make place-lane place-top` | floorplan, power grid, scan swap and placement of each level |
| `make stitch-lane stitch-top` | scan chains stitched by location |
| `make cts-lane route-lane final-lane` | clock tree, global and detailed routing, final database, GDS |
| `make eco-lane eco-top` | the ECO stage on the routed database: repair, legalisation of changed cells only, and new wiring of the changed nets (`ECO_HOLD=0` leaves hold out). The top's mends hold misses by threshold swaps alone (a cell takes the slower twin of its master, same footprint and pins, so no wire changes and the router is left out), in func mode, on parasitics extracted after the nets named as cells are renamed; its database is the one the top's final stage takes. The lane's final stage takes the routed database |
| `make views-lane` | the lane's LEF, Liberty (one session a corner, each clocked output with its latest and its earliest clock-to-output arc) and GDS for the top |
| `make cts-top route-top final-top` | the same stages for the top |
| `make signoff` | every level from the committed files, `signoff run` on each, then the own checks |
| `make scan-sim-lane scan-sim-top xprop sram-check slvt-lane slvt-top util-lane util-top` | own checks: scan shift through every chain, four-state reset, the SRAM models' read and write check, SLVT share, utilisation |
| `make flat-timing` | flat timing, insertion delay and skew across both levels at SS and FF in both modes |
| `make check-floorplan` | holds the placed lane to the floorplan and scan targets |
| `make early` | `signoff run --early` on each level |
| `make ci` | what CI runs (`.ci/run`) |
| `make images` | the layout pictures in `runs/` |
| `make handoff` | GDS, LEF, Liberty (one session a corner), netlist, SPEF (one RC corner serves SS, TT and FF), the routed database, and the SDC as written and as each mode resolves it on the final database, of each level in `build/handoff/` |
| `make idle-power idle-power-revb` | idle against workload standard-cell power on the final databases, of revision A and of revision B (its lane under the same top) |

Stages redo when the contents of their scripts or inputs change, not their
dates. `build/` may be a link to a cache folder; every result is rebuilt from
the committed files by these targets.
