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

This is the first full pass, and it has taken both levels to GDS and
through a whole sign-off run. The design is not signed off. The lane's run
ends SIGNOFF OPEN: every check passes but slack (-0.9 ps on one endpoint),
electrical (slew), IR drop and the record, all on the pending list. The
top's run passes DRC, LVS, equivalence, grid, routing and power, and has
misses in timing, slew, clock port skew, IR drop on VDD, its gate-level
runs and the random-cycle comparison with the RTL; they are listed below
and in `signoff/pending`. The RTL is frozen at 6fe080c (see below).

Figures come from the runs named in the table. Layout figures are at SS
(0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty; SRAM arcs are
estimates from the kit's typical-only views, and the top is timed with the
lane's Liberty views. Layout runs used 8 threads (`NUM_CORES=8`) unless
named otherwise.

| target | required | measured | run |
|---|---|---|---|
| throughput | 28.3 M snapshots/s | 28.391 M snapshots/s | bench `workload`, `signoff run` of each level with `--only design,bench,coverage,mutants` at a7f4972 |
| turnaround | at most 21 cycles | 21 (277 cycles a snapshot in both phases) | bench `workload`, as above at a7f4972 |
| testbench | every run passes | 12 of 12 at the top, 12 of 12 through each lane | `signoff run` of each level with `--only design,bench,coverage,mutants` at a7f4972 |
| coverage | 90% of lines and branches | top 100% / 99.8%; lane 100% / 99.6% | `signoff run` of each level with `--only design,bench,coverage,mutants` at a7f4972 |
| mutants | 26 of 30, 14 of 20 in control | lane 29 of 30, control 19 of 20; top 27 of 30, control 18 of 20 | `signoff run` of each level with `--only design,bench,coverage,mutants` at a7f4972 |
| clock | 983.04 MHz (1017.25 ps) at SS | lane -0.9 ps (one endpoint), hold +5.0 ps at FF; top -31.4 ps (21 endpoints), hold -15.0 ps at SS and -6.6 ps at FF | sign-off runs of both levels (`runs/signoff_lane_second.rst`, `runs/signoff_top_first.rst`) |
| flat timing | (own check) | SS func -106.6 ps (lane scan outputs to the top's ports), hold +1.6 ps at SS | `make flat-timing` at 41c5a1b |
| lane size | 54,000 cells planned (bar 81,000 logic cells) | 82,883 cells, 77,215 logic cells | lane sign-off run |
| top size | 32,000 cells planned | 24,519 cells | `make synth-top` at 6fe080c |
| lane outline | 53% starting utilisation | 193.1 x 146.1 um; 52.0% placed, 56.5% routed (own count) | `make util-lane` at 41c5a1b |
| top channels | at most 12 um | 11.66 um, spine 30.24 um, die 816 x 331 um; 12.7% of the rows placed, 13.8% final | `make util-top` at 41c5a1b |
| insertion delay | at most 595 ps | flat 610 to 750 ps at SS (latest a reset synchroniser of the top) | `make flat-timing` at 41c5a1b |
| skew | at most 100 ps | flat 140 ps at SS, 139 ps at FF; lane alone 86 ps | `make flat-timing`; lane sign-off run |
| lane routing | no overflow, no violation | 0 overflow at global route, 0 router markers | `make final-lane` at 28e29b7 |
| top routing | no overflow | 0 overflow at global route (M2 18.5%, M4 17.7%); 2 router markers (M7 spacing between the `pclk` pin and its neighbours) | `make route-top` at cc9fcf9 |
| SLVT share | at most 28% of cells | lane 3.48%, top 0.47% | `make slvt-lane slvt-top` at 41c5a1b |
| scan chains | two a lane, 18 at the top | all 18 chains of the final top with the final lane's netlist shift clean (chain 16: 7,447 flops); routed lane: 4,412 and 4,413 flops | `make scan-sim-top` at a6c10b4; `make scan-sim-lane` at 28e29b7 |
| four-state reset | no control output unknown after reset | passes on both synthesised netlists | `make xprop` at a6c10b4 |
| idle power | at most 15% of full load | not measured on the final databases: the script stops on 216 clock-buffer pins whose names it cannot match in the dump (1.33% earlier, on placed databases) | `make idle-power` at a6c10b4; b4f421b |
| static IR drop | 1.0% lane, 2.0% top | lane VSS 1.22%, VDD 1.01%; top VSS passes, VDD 16.8% | sign-off runs of both levels |
| power | (reported) | lane 101.3 mW in the workload, 23.4 mW of it standard cells | lane sign-off run |
| sign-off | SIGNOFF PASS at every level | lane SIGNOFF OPEN; top: misses listed below (DRC on 558 of 2,788 windows and LVS pass) | `signoff run` on both levels |

RTL freeze: the RTL is frozen as it stands at 6fe080c, with two later
changes. A simulation-only check in `rtl/lane/ahm_lane.sv` (the output-queue
assertion is armed at the first reset) is not read by synthesis. The gain
unit holds P at a diagonal ceiling of 2^27 (design review R14): one flop and
a 16-bit select on the scale of the matrix update, off the turnaround loop.
The routed lane and the top's lane views predate that change, so the lane
has to be synthesised and laid out again. Any further change needs a reason
from a report, a review or a failing test.

Open items, each in `signoff/pending` or below:

- Insertion delay and skew miss their limits (flat 750 ps and 140 ps at
  SS). The lane's tree balances its 67 gated branches with chains of delay
  buffers and reaches its registers 307 ps (mean) behind its pin, against
  240 ps planned; the top's groups are balanced to the lanes at about
  600 ps, and the top's reset synchroniser sits 100 ps after their mean.
- Top timing at sign-off: setup -31.4 ps on 21 ingress endpoints and
  -43.6 ps on four output ports, hold -15.0 ps at SS on `s_axis_tuser`
  inputs. Its clock was balanced on placement estimates, and the routed
  tree moved up to 100 ps from them.
- Top slew: 94 pins over 320 ps, the worst on the lanes' scan inputs and on
  `scan_out[16]`, whose chain the ordering by clock net ends 400 um from its
  pin.
- Top IR drop on VDD: 16.8% at a cell in the channel rows, added in this
  pass, whose grid has not been examined yet (VSS passes).
- Idle power on the final databases: the script stops before its figure,
  because 216 clock buffers of the top carry a bracketed index from a
  hierarchical net in their names, and their pins get no activity from
  the dump.
- Top gate-level runs: 0 of 24, from two random starts, on the register-file
  model's read-and-write check inside a lane (which runs as RTL at the top)
  before the lane's reset has acted. The lane's own gate-level runs pass.
- Top `rtl`: the final layout still carries the names that synthesis gave
  the registers of three widened memories (the merge's sums, the ingress
  credits and holds). They found no partner in the RTL, and 65 of 101
  outputs differed over random cycles. Synthesis now names them by the
  RTL's word and bit, and the check passes on a database read from the new
  netlist (run record "Register names of the top's memories"). The top
  has to be laid out again.
- The lane's 0.9 ps setup miss and its slew misses: two ECO forms were tried
  and dropped (`runs/lane_eco.rst`).
- The lane's static drop is 1.22% against 1.0%, highest beside the weight
  macros' clock buffers; the M5 and M6 straps there need to be denser.
- The lane's layout predates the ceiling on P (design review R14), which
  adds one flop and about 30 gates to the gain unit.
- The lane is 1.44 times its planned cell count and 2.9 times the first
  estimate, so the block holds about 690,000 cells rather than 232,000. The
  floorplan document records the corrected outline.
- `RANKS_PER_CYCLE` = 2 was not synthesised: the RTL issues one rank an
  edge, and 1 already gives the count nearest the 27,000 estimate.
- The merge writes its per-chain fault fields at constant indexes, because
  Verilator mis-simulates the part-select that Yosys makes of a variable
  index (all chains but 0 were lost in the mutant runs).

## Building and testing

The project needs, as installed tools: `signoff` (the project's sign-off
command, required), OpenROAD-flow-scripts with OpenROAD and Yosys
(`FLOW_HOME`), Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run --only lock,design,bench,coverage,mutants` at both levels (the lane is tested where it stands, in every lane) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth-lane synth-top` | synthesis through OpenROAD-flow-scripts |
| `make place-lane place-top` | floorplan, power grid, scan swap and placement of each level |
| `make stitch-lane stitch-top` | scan chains stitched by location |
| `make cts-lane route-lane final-lane` | clock tree, global and detailed routing, final database, GDS |
| `make eco-lane eco-top` | the ECO stage (threshold swaps on the routed database); no later stage takes its database |
| `make views-lane` | the lane's LEF, Liberty (one session a corner) and GDS for the top |
| `make cts-top route-top final-top` | the same stages for the top |
| `make signoff` | every level from the committed files, `signoff run` on each, then the own checks |
| `make scan-sim-lane scan-sim-top xprop slvt-lane slvt-top util-lane util-top` | own checks: scan shift through every chain, four-state reset, SLVT share, utilisation |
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
