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

The lane is signed off; the top and the block as a whole are not. This is
the lane's fifth layout pass and the top's fourth. The lane's figures come
from its whole sign-off run with `--record` on the databases built at
92db9bf (`signoff run signoff/ahm_lane.toml -j 4 --record`, SIGNOFF PASS,
figures in `runs/signoff.csv`). The top's come from its whole sign-off run
on the databases built at c63ef21 (`signoff run signoff/ahm_top.toml -j 4`,
SIGNOFF FAIL), and the flat figures from `make flat-timing` on both at
5c7fffb. Layout figures are at SS (0.63 V, 100 C) with 5% derates and 30 ps
setup uncertainty; SRAM arcs are estimates from the kit's typical-only
views, and the top is timed with the lane's Liberty views.

Lane: every check passes. Global-route repair now keeps 30% of slew
margin, which cleared the fourth pass's one miss (a select net of 105
loads at 336 ps); the worst slew is now 297 ps. Setup +12.0 ps at SS, hold
+1.6 ps at FF, 98,526 placed cells, clock skew 48.9 ps
(`runs/lane_fifth_pass.rst`).

Top: the trunk and H-tree are SLVT, rows run along both die margins, and a
stage after global routing balances the top's register leaves to the lanes'
register arrival at SS and FF (`runs/top_fourth_pass.rst`). Flat insertion
delay and skew now meet their limits at both corners. The whole run fails
on four items: hold at 22 ingress input-store flops (-20.2 ps at SS, -11.8 ps
at FF, from the stream inputs), clock slew at TT on 18 flops behind a leaf
delay buffer (84.9 ps against 60 ps), slew on three input ports whose
buffers stand 129 um from their pins (336 ps against 320 ps), and crossings
from the scan inputs into the lanes' scan inputs in func, for which an
entry has since been added to its configuration. DRC, LVS, IR drop,
gate-level runs, coverage, mutants and the level check pass (a 2 h 16 min
run, most of it DRC). The ECO stage that would add
the 27 hold buffers and 7 slew buffers stopped on DRT-1231 in each of its
four routing attempts.

| target | required | measured | run |
|---|---|---|---|
| throughput | 28.3 M snapshots/s | 28.391 M snapshots/s | bench `workload`, lane whole run at 92db9bf |
| turnaround | at most 21 cycles | 21 (277 cycles a snapshot in both phases) | bench `workload`, as above |
| testbench | every run passes | lane 15 of 15 items, top 16 of 16 | lane and top whole runs of this pass |
| gate-level runs | every run from three random starts and from all ones | 24 of 24 at each level on this pass's netlists | lane and top whole runs of this pass |
| coverage | 90% of lines and branches | lane 100% / 99.6%; top 100% / 99.8% | lane and top whole runs of this pass |
| mutants | 26 of 30, 14 of 20 in control | lane 29 of 30, control 19 of 20; top 27 of 30, control 18 of 20 | lane and top whole runs of this pass |
| clock | 983.04 MHz (1017.25 ps) at SS | lane: setup +12.0 ps, hold +1.6 ps; top: setup +29.5 ps, hold -20.2 ps at SS and -11.8 ps at FF (22 input-store flops); port skew 35.4 ps lane, 36.2 ps top | lane and top whole runs of this pass |
| flat timing | (own check) | setup +12.0 ps at SS; hold -35.2 ps at SS (stream inputs into the ingress store) and -0.6 ps at FF in func, -8.4 ps at FF in shift | `make flat-timing` at 5c7fffb |
| insertion delay | at most 595 ps | flat 468.5 to 552.6 ps at SS, 291.7 to 384.4 ps at FF | `make flat-timing` at 5c7fffb |
| skew | at most 100 ps | flat 84.1 ps at SS, 92.7 ps at FF; lane alone 48.9 ps | `make flat-timing` at 5c7fffb; lane whole run |
| clock slew | at most 60 ps at TT (sign-off) | lane passes; top 84.9 ps at 18 flops behind a BUFx4 leaf delay | lane and top whole runs of this pass |
| lane size | bar 81,000 logic cells | 79,987 logic cells, 8,826 registers | lane whole run at 92db9bf |
| lane outline | 193.104 x 146.070 um | 193.104 x 146.070 um; 98,526 placed cells, 60.0% of the core | lane whole run at 92db9bf |
| top outline | 816.048 x 331.020 um | 816.048 x 331.020 um; 28,648 placed cells | top whole run of this pass |
| routing | no overflow, no violation | 0 overflow and 0 router markers at both levels; sign-off DRC and LVS pass at both levels | lane and top whole runs of this pass |
| SLVT share | at most 28% of cells | lane 0.82%, top 0.36% | `make slvt-lane slvt-top` at 5c7fffb on this pass |
| scan chains | two a lane, 18 at the top | all 18 chains of the top with the lane's netlist shift clean (15,182 shifts each) | `make scan-sim-top` at 5c7fffb on this pass |
| utilisation | (own check) | lane 52.3% of the free rows placed, 56.1% final; top 12.1% placed, 13.4% final | `make util-lane util-top` at 5c7fffb on this pass |
| idle power | at most 15% of full load | 1.96% (4.421 against 225.167 mW standard-cell power); 1.91% on the previous pass | `make -j2 NUM_CORES=4 idle-power` at 5c7fffb on this pass's databases; `runs/idle_power.rst` |
| static IR drop | 1.0% lane, 2.0% top | lane 0.55% (3.86 mV); top 0.86% (6.05 mV) | lane and top whole runs of this pass |
| revision B ECO | at most 150 lane cells added or moved | second round: 66 added, 2 removed, 0 moved; port and hold buffers at `cfg_floor` (hold at least 12 ps at the edit step's estimate); proof passes, and fails on a netlist with one gate of the cone changed; detailed routing stopped twice by the kernel for memory, so no routed database and no sign-off run | `make eco-revb` at 42fc24c, `make equiv-revb` and `make equiv-revb-mutant` at 033609e (`runs/revision_b_eco.rst`) |
| revision B on RTL | bench, coverage and mutants as revision A | lane 12 of 12 runs, 100% / 99.6%, 29 of 30 and 19 of 20; top 12 of 12, 100% / 99.8%, 26 of 30 and 18 of 20 | `make test-revb-lane` at 1d2dc7c, `make test-revb-top` at 5a31f39 |
| sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS; top SIGNOFF FAIL (crossings, electrical, slack, clocks) | lane whole run with `--record` at 92db9bf; top whole run at c63ef21 |

RTL freeze: the RTL is frozen as it stands at 6fe080c, with two later
changes. A simulation-only check in `rtl/lane/ahm_lane.sv` (the output-queue
assertion is armed at the first reset) is not read by synthesis. The gain
unit holds P at a diagonal ceiling of 2^27 (design review R14), which this
pass's lane layout includes. Any further change needs a reason from a
report, a review or a failing test.

Open items, each in `signoff/pending` or below:

- Top hold at the stream inputs: 22 ingress input-store flops, -20.2 ps at
  SS (-35.2 ps flat). Their leaves were delayed towards the lanes' register
  arrival, about 40 ps after the register that the port budgets count
  from, and repair at global route left -3.6 ps. The ECO's 27 hold buffers
  did not route (below).
- Top clock slew at TT: the leaf stage puts a BUFx4 in front of a whole
  leaf of 16 flops (84.9 ps against 60 ps). A first buffer as strong as the
  leaf's old driver spread the leaves further on a development run
  (483 to 582 ps at SS) for a reason not yet found, and was withdrawn.
- Top port slew: three stream input buffers placed 129 um north of their
  pins in the central channel (336 ps against 320 ps).
- Top crossings: the scan inputs into the lanes' scan inputs in func. A
  static entry with its reason is in `signoff/ahm_top.toml` and has not been
  through a sign-off run.
- The top's ECO (`make eco-top`): 34 cells and 54 nets to route again, but
  all four detailed-routing attempts stopped with DRT-1231 on a pin beside
  the changes, so no ECO database. The final stages take the routed
  database.
- `make check-floorplan-top` fails its spine item: 3,909 of the top's cells
  stand in the channels' rows, which were meant for port, repeater and
  repair buffers (65 on earlier passes).
- The lane holds +1.6 ps of hold at FF, less than the 4 to 6 ps by which
  flat timing can read a block's hold worse.
- Flat hold also misses -0.6 ps at FF in func and -8.4 ps at FF in shift.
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
- `make handoff` runs on this pass and writes GDS, LEF, Liberty at SS, TT
  and FF, netlist, SPEF and SDC of each level; SDC by mode, the routed
  databases and revision B's files are not in it yet. The release is not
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
| `make eco-lane eco-top` | the ECO stage on the routed database: repair, legalisation of changed cells only, and new wiring of the changed nets (`ECO_HOLD=0` leaves hold out). The top's routes in sessions of their own, adds repeaters on slow single-sink clock wires, and its database is the one the top's final stage takes; the lane's final stage takes the routed database |
| `make views-lane` | the lane's LEF, Liberty (one session a corner) and GDS for the top |
| `make cts-top route-top final-top` | the same stages for the top |
| `make signoff` | every level from the committed files, `signoff run` on each, then the own checks |
| `make scan-sim-lane scan-sim-top xprop sram-check slvt-lane slvt-top util-lane util-top` | own checks: scan shift through every chain, four-state reset, the SRAM models' read and write check, SLVT share, utilisation |
| `make flat-timing` | flat timing, insertion delay and skew across both levels at SS and FF in both modes |
| `make check-floorplan` | holds the placed lane to the floorplan and scan targets |
| `make early` | `signoff run --early` on each level |
| `make ci` | what CI runs (`.ci/run`) |
| `make images` | the layout pictures in `runs/` |
| `make handoff` | GDS, LEF, Liberty (one session a corner), netlist, SPEF (one RC corner serves SS, TT and FF), the routed database, and the SDC as written and as each mode resolves it on the final database, of each level in `build/handoff/` |
| `make idle-power` | idle against workload standard-cell power on the final databases |

Stages redo when the contents of their scripts or inputs change, not their
dates. `build/` may be a link to a cache folder; every result is rebuilt from
the committed files by these targets.
