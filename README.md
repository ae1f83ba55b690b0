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

The design is not signed off. This is the second layout pass of both
levels, made for the closure of the first pass's misses. Its figures come
from the whole sign-off run of each level at 066cfab (`signoff run
signoff/ahm_lane.toml -j 4`, `signoff run signoff/ahm_top.toml -j 6`) on the
databases that the stages as committed at 066cfab built, and from the own
checks on those databases. Layout figures are at SS (0.63 V, 100 C) with 5%
derates and 30 ps setup uncertainty; SRAM arcs are estimates from the kit's
typical-only views, and the top is timed with the lane's Liberty views.
Layout runs used 8 threads (`NUM_CORES=8`) unless named otherwise.

The lane's run is SIGNOFF FAIL on one real miss, `size` (85,760 cells
against 81,000), which comes from building it without local clock gates,
with setup 6.0 ps short. Its IR drop and slew now pass. The top's run
passes equivalence, the comparison with the RTL, LVS, gate-level runs,
bench, coverage, grid, routing and power, and meets setup; it misses hold by
3.3 ps at FF, slew on 5 pins, port skew (the reset synchroniser) and IR drop
(VSS 7.55%, VDD 5.58%). Its DRC passes on 558 of the die's 2,788 windows
(the whole run took 88 minutes). Its `mutants` check stopped with an error
when Yosys could not read the RTL, while the machine was short of memory
beside the lane's ECO; the same check passes in CI (27 of 30).

| target | required | measured | run |
|---|---|---|---|
| throughput | 28.3 M snapshots/s | 28.391 M snapshots/s | bench `workload`, `signoff run` of each level with `--only design,bench,coverage,mutants` at a7f4972 |
| turnaround | at most 21 cycles | 21 (277 cycles a snapshot in both phases) | bench `workload`, as above at a7f4972 |
| testbench | every run passes | 12 of 12 at each level | whole sign-off runs at 066cfab; on the RTL with the P ceiling at a7f4972 |
| gate-level runs | every run from three random starts and from all ones | top 24 of 24, lane 24 of 24, on this pass's netlists | whole sign-off runs at 066cfab |
| coverage | 90% of lines and branches | top 100% / 99.8%; lane 100% / 99.6% | `signoff run` of each level with `--only design,bench,coverage,mutants` at a7f4972 |
| mutants | 26 of 30, 14 of 20 in control | lane 29 of 30, control 19 of 20; top 27 of 30, control 18 of 20 | `signoff run` of each level with `--only design,bench,coverage,mutants` at a7f4972 |
| clock | 983.04 MHz (1017.25 ps) at SS | lane setup -6.0 ps (6 endpoints), hold +3.3 ps at FF; top setup met, hold -3.3 ps at FF (21 endpoints) | whole sign-off runs at 066cfab |
| flat timing | (own check) | setup -6.0 ps at SS (inside the lane), hold -27.9 ps at FF | `make flat-timing` on this pass's databases (`runs/top_second_pass.rst`) |
| insertion delay | at most 595 ps | flat 537 to 679 ps at SS, 322 to 453 ps at FF; the latest the clk reset synchroniser | `make flat-timing`, this pass |
| skew | at most 100 ps | flat 141.5 ps at SS, 130.8 ps at FF; lane flops alone 27 ps, with its macros 55 ps | `make flat-timing`; `runs/lane_third_pass.rst` |
| lane size | bar 81,000 logic cells | 85,760 (fail); 103,708 cells in all | lane whole run at 066cfab |
| top size | 32,000 cells planned | 27,768 cells | `make util-top`, this pass |
| lane outline | 193.104 x 146.070 um | 193.104 x 146.070 um; 55.2% placed, 57.8% final (own count) | `make util-lane`, this pass |
| top outline | 816.048 x 331.020 um | 816.048 x 331.020 um, channels 11.66 um; 12.9% of the rows placed, 14.0% final | `make util-top`, this pass |
| routing | no overflow, no violation | 0 overflow and 0 router markers at both levels | `make route-lane route-top`, this pass |
| SLVT share | at most 28% of cells | lane 0.83%, top 0.15% | `make slvt-lane slvt-top`, this pass |
| scan chains | two a lane, 18 at the top | all 18 chains of the final top with the final lane's netlist shift clean | `make scan-sim-top`, this pass |
| idle power | at most 15% of full load | 2.90% on the first pass's databases; not measured on this pass's (see below) | `make idle-power` at bf935a5 on the databases of 41c5a1b |
| static IR drop | 1.0% lane, 2.0% top | lane passes; top VSS 7.55%, VDD 5.58% | whole sign-off runs at 066cfab |
| revision B ECO | at most 150 lane cells added or moved | 33 added, 0 moved; gate-level runs 24 of 24; hold -33.8 ps at SS on the new captures, setup -12.0 ps; EQY proof not complete | `make eco-revb` at 58c8ef0 and 18bcc83, `signoff run` of `signoff/ahm_lane_revb.toml` in part (`runs/revision_b_eco.rst`) |
| revision B on RTL | bench, coverage and mutants as revision A | lane 12 of 12 runs, 100% / 99.6%, 29 of 30 and 19 of 20; top 12 of 12, 100% / 99.8%, 26 of 30 and 18 of 20 | `make test-revb-lane` at 1d2dc7c, `make test-revb-top` at 5a31f39 |
| sign-off | SIGNOFF PASS at every level | lane SIGNOFF FAIL (size); top: misses listed below | whole sign-off runs at 066cfab |

RTL freeze: the RTL is frozen as it stands at 6fe080c, with two later
changes. A simulation-only check in `rtl/lane/ahm_lane.sv` (the output-queue
assertion is armed at the first reset) is not read by synthesis. The gain
unit holds P at a diagonal ceiling of 2^27 (design review R14): one flop and
a 16-bit select on the scale of the matrix update, off the turnaround loop.
The layouts of this pass predate that change, so the lane has to be
synthesised and laid out again. Any further change needs a reason from a
report, a review or a failing test.

Open items, each in `signoff/pending` or below:

- Lane size: 85,760 cells against 81,000. The lane's 67 local clock gates
  were dropped so that its tree needs no delay chains, and their enables
  became multiplexers. Groups of 64 flops and more keep the lane at 80,323
  logic cells in synthesis, with 24 local gates that the next tree must
  place at one depth (`runs/lane_third_pass.rst`).
- Insertion delay and skew: flat 537 to 679 ps and 141.5 ps at SS. The
  lanes are reached at 295 ps and their registers 257 ps later (span 27 ps,
  macros up to 42 ps later still), which leaves no margin under 595 ps. The
  top's registers spread by 100 ps once routed, and its reset synchroniser,
  placed at the south edge, is the latest pin.
- Lane setup -6.0 ps at SS. The wiring-safe ECO stage (`make eco-lane`)
  stopped once on DRT-1231 beside its changes and once for memory beside the
  top's routing; it has not yet completed on this pass.
- Top hold -3.3 ps at FF (column queue gate enables), 5 slew pins (worst
  344 ps), port skew 103.8 ps (the reset synchroniser).
- Top IR drop: VSS 7.55% and VDD 5.58%, highest at the lanes' own supply
  nodes, where the abstract drew each lane's current from the middle of its
  straps. The abstract and the top's M8 and M9 are changed, for an estimated
  0.42% and 0.41%, which the next views and layout of the top take
  (`runs/top_ir_lanes.rst`).
- Top `sdc` failed in the whole run on the scan inputs' functional delays;
  the constraints fixed at cf080df pass `sdc`, `constrained` and
  `exceptions` (`signoff run ... --only sdc,constrained,exceptions`).
- Flat hold at FF: -27.9 ps, which the top's run with the lane's views does
  not see.
- Idle power was not measured on this pass's databases. The first run
  stopped because its power session did not list the testbench's new
  package, and the second because the top's constraints changed while it
  ran (its input check stops it then); the third was stopped when the bench
  cases changed with the ceiling on P.
- The lane's layout predates the ceiling on P (design review R14), which
  adds one flop and about 30 gates to the gain unit, so the lane's `rtl`
  check will fail until it is laid out again. The ceiling itself is checked
  by `make tracking` and the bench's `adapt` run (`runs/tracking_quiet.rst`).
- The block holds about 830,000 cells (eight lanes of 103,708 and the top),
  against the 232,000 first estimated.
- `RANKS_PER_CYCLE` = 2 was not synthesised: the RTL issues one rank an
  edge, and 1 already gives the count nearest the 27,000 estimate.
- The merge writes its per-chain fault fields at constant indexes, because
  Verilator mis-simulates the part-select that Yosys makes of a variable
  index (all chains but 0 were lost in the mutant runs).
- Revision B (`doc/eco.rst`) is applied to revision A's routed lane by
  `make eco-revb`: 33 cells added, 2 removed, none moved, routed clean and
  passing LVS and the frozen items. The new `cfg_floor` captures miss hold
  by 33.8 ps at SS and their ports have no buffer, setup at SS fell to
  -12.0 ps, and the EQY proof (`make equiv-revb`) is not complete
  (`runs/revision_b_eco.rst`). The top of revision B is not built.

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
| `make equiv-revb` | EQY proof of the ECO's netlist against revision B's RTL |
| `make scan-sim-revb` | scan shift through every chain of the ECO's lane |
| `make signoff-revb` | the ECO, its proof, `signoff run` of revision B's lane and its scan shift |
| `make tracking` | the reference model's subspace tracking check against a floating-point recursion, with and without a quiet subband |
| `make synth-lane synth-top` | synthesis through OpenROAD-flow-scripts |
| `make place-lane place-top` | floorplan, power grid, scan swap and placement of each level |
| `make stitch-lane stitch-top` | scan chains stitched by location |
| `make cts-lane route-lane final-lane` | clock tree, global and detailed routing, final database, GDS |
| `make eco-lane eco-top` | the ECO stage on the routed database: repair, legalisation of changed cells only, and new wiring of the changed nets; no later stage takes its database yet |
| `make views-lane` | the lane's LEF, Liberty (one session a corner) and GDS for the top |
| `make cts-top route-top final-top` | the same stages for the top |
| `make signoff` | every level from the committed files, `signoff run` on each, then the own checks |
| `make scan-sim-lane scan-sim-top xprop sram-check slvt-lane slvt-top util-lane util-top` | own checks: scan shift through every chain, four-state reset, the SRAM models' read and write check, SLVT share, utilisation |
| `make flat-timing` | flat timing, insertion delay and skew across both levels at SS and FF in both modes |
| `make check-floorplan` | holds the placed lane to the floorplan and scan targets |
| `make early` | `signoff run --early` on each level |
| `make ci` | what CI runs (`.ci/run`) |
| `make images` | the layout pictures in `runs/` |
| `make handoff` | GDS, LEF, Liberty (one session a corner), netlist, SPEF and SDC of each level in `build/handoff/` |
| `make idle-power` | idle against workload standard-cell power on the final databases |

Stages redo when the contents of their scripts or inputs change, not their
dates. `build/` may be a link to a cache folder; every result is rebuilt from
the committed files by these targets.
