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

The design is not signed off. This is the lane's fourth layout pass and the
top's third. The lane's figures come from its whole sign-off run on the
databases built at 498f01a (`signoff run signoff/ahm_lane.toml -j 4`, 37
minutes), the top's from the flow's own reports on the databases built from
498f01a with the grid and abstract of 5456ba6 (`make final-top`), and the
flat figures from `make flat-timing` on both. The top's third pass has not
been through a sign-off run: the time went to the lane's ECO, whose routing
did not converge. Where a target is measured only on the top's second pass
(the whole run at 066cfab), the table says so. Layout figures are at SS
(0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty; SRAM arcs are
estimates from the kit's typical-only views, and the top is timed with the
lane's Liberty views.

The lane's run is SIGNOFF FAIL on one real miss, slew: 34 pins of one
select net, worst 336 ps against 320 ps. Size (80,017 logic cells with 24
local clock gates), setup and hold, the comparison with the RTL, DRC, LVS,
IR drop, gate-level runs, coverage and mutants pass. The flow's extraction
now takes the platform's via resistances, without which it read that net
under the limit. The ECO that adds two buffers stopped in detailed routing.

The top's third pass moves the reset synchroniser beside the clock taps,
rebuilds M8 and M9 and reads the lanes' split supply pins, and puts a gated
group's delay behind its gate. A sign-off run of its clock and IR checks
(`--only lock,ir,clocks`, 16 minutes) passes both: port skew is within its
bar, and the drop is 0.57% on VSS and 0.62% on VDD. The same run's timing
shows hold -3.1 ps at SS and -11.4 ps at FF, and slew 565 ps on a scan wire
along the die's south margin.

| target | required | measured | run |
|---|---|---|---|
| throughput | 28.3 M snapshots/s | 28.391 M snapshots/s | bench `workload`, lane whole run at 498f01a |
| turnaround | at most 21 cycles | 21 (277 cycles a snapshot in both phases) | bench `workload`, as above |
| testbench | every run passes | 12 of 12 at each level | lane whole run at 498f01a; top `make test-top` in CI |
| gate-level runs | every run from three random starts and from all ones | lane 24 of 24 on this pass's netlist; top 24 of 24 on the second pass | lane whole run at 498f01a; top whole run at 066cfab |
| coverage | 90% of lines and branches | top 100% / 99.8%; lane 100% / 99.6% | lane whole run at 498f01a; top `signoff run --only design,bench,coverage,mutants` at a7f4972 |
| mutants | 26 of 30, 14 of 20 in control | lane passes (whole run at 498f01a); top 27 of 30, control 18 of 20 | as above |
| clock | 983.04 MHz (1017.25 ps) at SS | lane: setup and hold met; top: setup met, hold -3.1 ps at SS and -11.4 ps at FF, port skew and clock checks pass | lane whole run at 498f01a; top `--only lock,ir,clocks` run on the third pass at e3ba83f |
| flat timing | (own check) | setup -8.3 ps at SS, hold -40.2 ps at FF, in func | `make flat-timing` on this pass's databases |
| insertion delay | at most 595 ps | flat 461.8 to 607.3 ps at SS (the latest a lane macro's write clock) | `make flat-timing`, this pass |
| skew | at most 100 ps | flat 145.5 ps at SS, 135.6 ps at FF; lane flops alone 55 ps, top flops 125 ps | `make flat-timing`; `runs/lane_fourth_pass.rst`, `runs/top_third_pass.rst` |
| lane size | bar 81,000 logic cells | passes (80,017 in synthesis) | lane whole run at 498f01a |
| top size | 32,000 cells planned | 28,305 cells | `make util-top`, this pass |
| lane outline | 193.104 x 146.070 um | 193.104 x 146.070 um; 52.3% of the free rows placed, 56.0% final; 98,489 cells | `make util-lane`, this pass |
| top outline | 816.048 x 331.020 um | 816.048 x 331.020 um; 12.9% of the rows placed, 14.1% final | `make util-top`, this pass |
| routing | no overflow, no violation | 0 overflow and 0 router markers at both levels; lane sign-off DRC passes | `runs/lane_fourth_pass.rst`, `runs/top_third_pass.rst` |
| SLVT share | at most 28% of cells | lane 0.75%, top 0.22% | `make slvt-lane slvt-top`, this pass |
| scan chains | two a lane, 18 at the top | all 18 chains of the top with the lane's netlist shift clean (15,182 shifts each) | `make scan-sim-top`, this pass at f60e98c |
| idle power | at most 15% of full load | 1.91% (4.294 against 224.974 mW) on the lane's fourth and the top's third pass | `make idle-power` at f8b2843 on that pass's databases; `runs/idle_power.rst` |
| static IR drop | 1.0% lane, 2.0% top | lane passes; top VSS 0.57%, VDD 0.62% on the third pass (7.55% / 5.58% on the second) | lane whole run at 498f01a; `signoff run signoff/ahm_top.toml -j 4 --only lock,ir,clocks` on the third pass at e3ba83f |
| revision B ECO | at most 150 lane cells added or moved | second round: 66 added, 2 removed, 0 moved; port and hold buffers at `cfg_floor` (hold at least 12 ps at the edit step's estimate); proof passes, and fails on a netlist with one gate of the cone changed; detailed routing stopped twice by the kernel for memory, so no routed database and no sign-off run | `make eco-revb` at 42fc24c, `make equiv-revb` and `make equiv-revb-mutant` at 033609e (`runs/revision_b_eco.rst`) |
| revision B on RTL | bench, coverage and mutants as revision A | lane 12 of 12 runs, 100% / 99.6%, 29 of 30 and 19 of 20; top 12 of 12, 100% / 99.8%, 26 of 30 and 18 of 20 | `make test-revb-lane` at 1d2dc7c, `make test-revb-top` at 5a31f39 |
| sign-off | SIGNOFF PASS at every level | lane SIGNOFF FAIL (slew); top: no whole run on this pass | lane whole run at 498f01a |

RTL freeze: the RTL is frozen as it stands at 6fe080c, with two later
changes. A simulation-only check in `rtl/lane/ahm_lane.sv` (the output-queue
assertion is armed at the first reset) is not read by synthesis. The gain
unit holds P at a diagonal ceiling of 2^27 (design review R14), which this
pass's lane layout includes. Any further change needs a reason from a
report, a review or a failing test.

Open items, each in `signoff/pending` or below:

- Lane slew: 34 pins of `u_array/net19200` at 336 ps. The wiring-safe ECO
  (`make eco-lane`) finds it, and with `ECO_HOLD=0` adds two buffers, but
  its detailed routing reprocesses the whole lane at about 7 minutes an
  iteration and 31 GB and had 227 violations left after two iterations. It
  mends DRT-1231 by reading the pin from the router's log. The final stages
  take the routed database.
- Top hold (-11.4 ps at FF, -3.1 ps at SS) and slew (565 ps on the eastern
  lanes' scan wires along the south margin, where no rows lie between the
  channels). The top's ECO found 22 cells to add
  and was stopped in routing so that the lane's ECO could run alone in
  memory.
- The top's third pass has had no whole sign-off run, so its DRC on the new
  M8 and M9, LVS and gate-level runs are not checked.
- Insertion and skew: flat 607.3 ps and 145.5 ps at SS. The lanes are
  reached at 280 ps; the top's flops spread from 431 to 556 ps at SS,
  and the lane's flops span 55 ps once extracted against 39 ps on placement
  estimates.
- The lane's clock tree hangs its 24 local gates at the depth that matches
  their own branch (`flow/pnr/lane_cts.tcl`); registers sit 227 ps behind
  the pin on average (257 ps without local gates).
- The block holds about 830,000 cells (eight lanes and the top), against
  the 232,000 first estimated.
- `RANKS_PER_CYCLE` = 2 was not synthesised: the RTL issues one rank an
  edge, and 1 already gives the count nearest the 27,000 estimate.
- The merge writes its per-chain fault fields at constant indexes, because
  Verilator mis-simulates the part-select that Yosys makes of a variable
  index (all chains but 0 were lost in the mutant runs).
- Revision B (`doc/eco.rst`) is applied to revision A's routed lane by
  `make eco-revb`. The second round adds 66 cells (port and hold buffers at
  `cfg_floor`, and inverters of the decode's own), removes 2 and moves
  none, and `make equiv-revb` proves its netlist equal to revision B's RTL.
  Its detailed routing was stopped twice by the kernel for want of memory,
  so it has no routed database, and revision B's lane is not signed off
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
| `make equiv-revb` | ABC proof of the ECO's netlist against revision B's RTL, registers and macros cut (`make equiv-revb-mutant` shows it failing on a netlist with one gate of the new cone changed) |
| `make scan-sim-revb` | scan shift through every chain of the ECO's lane |
| `make signoff-revb` | the ECO, its proof, `signoff run` of revision B's lane and its scan shift |
| `make tracking` | the reference model's subspace tracking check against a floating-point recursion, with and without a quiet subband |
| `make synth-lane synth-top` | synthesis through OpenROAD-flow-scripts |
| `make place-lane place-top` | floorplan, power grid, scan swap and placement of each level |
| `make stitch-lane stitch-top` | scan chains stitched by location |
| `make cts-lane route-lane final-lane` | clock tree, global and detailed routing, final database, GDS |
| `make eco-lane eco-top` | the ECO stage on the routed database: repair, legalisation of changed cells only, and new wiring of the changed nets (`ECO_HOLD=0` leaves hold out); no later stage takes its database yet |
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
