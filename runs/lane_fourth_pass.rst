Fourth layout pass of the lane
==============================

The lane was laid out again from synthesis at 498f01a (``make synth-lane
stitch-lane cts-lane route-lane final-lane views-lane``, 8 threads for the
tree and global routing, 10 for detailed routing, 5 for the final stage and
views), for the diagonal ceiling of P in the gain unit's RTL and for the
cell count.

Cause
-----

The third pass built the lane without local clock gates, and the enable
multiplexers took it to 85,760 cells against the bar of 81,000. Synthesis
with groups of 64 flops and more gated leaves 24 local gates, and the tree
builder balances gated branches against plain leaves with chains of delay
buffers (six in a chain in the second pass, 86 ps of skew).

Fix
---

- ``CLOCK_GATE_MIN_FLOPS`` is 64 for the lane: 80,017 logic cells and 25
  gates (the root gate and 24 local ones) after synthesis.
- ``flow/pnr/lane_cts.tcl`` takes the local gates off the gated clock before
  the tree is built. Each gate's own branch is built with the tree, and its
  delay is measured from the gate's clock pin to the mean of its flops (102
  to 200 ps). The gate then hangs, through a buffer, on the tree net whose
  arrival plus that delay meets the plain registers' mean. Groups that come
  out more than half a delay buffer early get one delay buffer at the gate
  (8 gates).
- The port registers move off the root gate's net to a buffer of their own,
  whose branch is delayed to the same arrival by a chain of 7 delay buffers,
  so the root gate's clock pin is reached from the port without tree
  buffers.
- Global-route repair keeps 8 ps of setup margin; the third pass lost 6 ps
  from global route to extraction.

Tree, SS, placement estimates (``4_cts.log``)::

   [INFO FLW-0040] plain registers at 303.5 ps mean with the gates on the tree
   [INFO FLW-0039] port registers at 133.9 ps mean against 303.5 ps, 7 delay buffers of 25.0 ps
   [INFO FLW-0037] registers: plain 286.7 to 317.0 ps, gated 287.6 to 325.3 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - third pass (4096584)
     - fourth pass (498f01a)
   * - logic cells after synthesis (buffers and ties aside)
     - 85,790
     - 80,017
   * - clock gates
     - 1
     - 25
   * - placed utilisation (flow's report), setup after placement
     - 
     - 57%, +4.7 ps
   * - setup and hold after the tree (placement estimates)
     - 
     - +0.9 ps, +11.8 ps
   * - global route: overflow, setup, hold
     - 
     - 0, +8.1 ps, +11.6 ps
   * - detailed routing
     - 40 min, 0 markers, 28 GB
     - 42 min at 10 threads, 0 markers, 29 GB
   * - design area, final (flow's report)
     - 
     - 16,699 um2, 60%
   * - setup at SS and hold at FF, final (flow's extraction)
     - -6.0 ps, +3.3 ps
     - +6.8 ps, +3.3 ps
   * - register arrival behind the clock pin, mean (views)
     - 256.6 ps
     - 227.0 ps
   * - flop clock pins, SS, extracted
     - 299.0 to 325.8 ps
     - 257.9 to 312.5 ps
   * - macro clock pins, SS, extracted
     - 331.1 to 353.8 ps
     - 292.0 to 321.3 ps

The arrival figures come from an OpenROAD session on the final database with
its SPEF (``flop_arrivals`` of ``flow/pnr/clock_balance.tcl``). The flops
span 55 ps at SS once extracted, against 39 ps on placement estimates; the
latest are the 840 flops behind the gain unit's largest gate.

Sign-off
--------

``signoff run signoff/ahm_lane.toml -j 4 --out build/signoff/ahm_lane`` on
this database (498f01a, with the pending rows of 5f681e4; 37 minutes)::

   FAIL  size         2 of 3 items passed, 31 s
           fail pending/*: nothing fails under the pending row ahm_lane:size: remove the row
   FAIL  electrical   7 of 13 items passed, 721 s
           fail slew/func/SS: 34 pins over; worst u_array/_43670_/A 0.336 ns (at most 0.32), ...
           fail slew/func/FF: 35 pins over; worst u_array/_43670_/A 0.3445 ns (at most 0.32), ...
   FAIL  slack        36 of 37 items passed, 722 s
           fail pending/*: nothing fails under the pending row ahm_lane:slack: remove the row
   FAIL  rtl          6 of 7 items passed, 1803 s
           fail pending/*: nothing fails under the pending row ahm_lane:rtl: remove the row
   SIGNOFF FAIL ahm_lane (not signed off): 24 passed; failed: size, rtl, slack, electrical; open: record

Size, setup and hold, the comparison with the RTL, DRC, LVS, IR drop,
gate-level runs, mutants and coverage pass. The three pending rows were
removed. The one real miss is slew: every pin over the limit is a load of
``u_array/net19200``, a BUFx10 that placement repair put on a select line
with 105 loads (91 fF). The flow's extraction gave the cuts no resistance,
since the technology LEF has none, and read that net under 320 ps, so no
stage repaired it. Extraction in the flow now takes the platform's via
resistances (b90a202).

ECO
---

The ECO stage (``make eco-lane``) was run three times on this database.

- Hold at a 2 ps margin and then at none: repair found 2 slew nets and 55
  hold endpoints that sign-off does not see (both corners in one session)
  and inserted 59 cells, with 118 nets to route again. The first run was
  stopped for memory beside the top's ECO (30 GB resident). The second
  stopped twice on DRT-1231 (``u_array/accumulator_q[2][55]_reg/SE``, then
  ``u_wgt2/read_data[28]_reg/D``); the retry, which reads the pin from the
  router's log, mended the first.
- Without hold repair (``ECO_HOLD=0``): 2 buffers, 4 nets to route again.
  The router again found no access point at the same scan enable pin, and
  after the retry it reprocessed the whole lane: 348 violations after its
  first iteration and 227 after the second, 7 minutes an iteration at 10
  threads and 31 GB. It was stopped, and the final stages take the routed
  database.

Open: the slew miss. A repair at global route with a larger slew margin on
via-aware estimates, or an ECO run to convergence, are the next steps.
