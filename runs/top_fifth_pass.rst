Fifth layout pass of the top
============================

The top was laid out again on the views of the lane's fifth pass (``make
NUM_CORES=8 final-top`` from placement on, with the scripts as committed at
fdc3e76; the floorplan and grid stages stood), then repaired by the ECO stage
on the routed database was then tried (scripts as committed at 7cf3b77) and
stopped before it finished. Each change answers one miss of the fourth
pass's whole run (run record "Fourth layout pass of the top"). The final
database that sign-off read was written from the routed database, as the
final stage did at fdc3e76; since 7cf3b77 the final stage takes the ECO's
database instead, so ``make final-top`` at this commit would route the ECO
first.

Changes
-------

Port buffers at their pins (``flow/pnr/place.tcl``, ``PORT_BUFFERS_AT_PINS``
at the top). Global placement had put the stream inputs' buffers beside their
loads, up to 129 um north of their pins in the central channel, where the
port's own driver (the constraints' BUFx2) saw the whole wire: 336 ps at the
buffer's input at SS against 320 ps. After global placement each of the 313
port buffers now goes to its pin, inside the core, before repair; repair then
buffers the wire on the far side, and legalisation puts the buffer in the
rows nearest the pin::

   [INFO FLW-0090] 313 port buffers moved to their pins

The placement's worst slew is now 295 ps (``wire7467/A``) against 354 ps
(``scan_out[1]``) before, and its setup +7.6 ps on ideal clocks (``s_axis_tlast``
into ``u_ingress/held``, whose port buffer now drives the wire) against
+14.4 ps.

Leaf heads (``flow/pnr/clock_leaves.tcl``). The leaves stage puts a BUFx4
behind a leaf's driver to delay it; that BUFx4 then drives the whole leaf.
On the fourth pass one leaf of 17 flops 93 um wide got 84.9 ps of clock slew
at TT against 60 ps. Tried on the fourth pass's database, that leaf showed
121.2 ps at SS on global-route parasitics, and 63.2 ps with a BUFx12 at its
head; a threshold of 40 ps at SS caught 115 leaves, so the stage now makes
the head a BUFx12 only where a leaf's flops see more than 65 ps at SS, and
the next pass of the stage balances that leaf again::

   [INFO FLW-0062] lane registers at SS 481.3 ps, FF 328.4 ps: 4 delay buffers of the tree stage removed
   [INFO FLW-0060] leaves SS 450.8 to 521.0 ps, FF 282.9 to 341.9 ps, lane registers at SS 481.3 ps, FF 328.4 ps: 119 delay buffers on 119 leaves (steps 32.0, 18.0 ps)
   [INFO FLW-0091] leaf buffers: worst slew 71.6 ps at SS, 1 over 65 ps take BUFx12_ASAP7_75t_L
   [INFO FLW-0060] leaves SS 470.6 to 521.0 ps, FF 293.9 to 341.9 ps, lane registers at SS 481.3 ps, FF 328.4 ps: 0 delay buffers on 0 leaves (steps 33.1, 18.7 ps)

Thirteen moves of delay ahead of clock gates followed (``FLW-0063``), three
of them at the ingress gate, whose enable comes from the stream ports and
started at -41.1 ps.

The port budgets' reference (``flow/pnr/global_route.tcl``). The
constraints count the ports' delays from the register nearest the top's
mean clock arrival, chosen when they are read. The stages read them before
any parasitics, and on the fourth pass's final database that choice gave a
register 14 ps later at SS (460.1 against 446.1 ps) than the one that
sign-off takes on the extracted parasitics: with the same database, hold at
``s_axis_tdata[88]`` into the ingress store reads -6.1 ps one way and
-20.2 ps the other. The global-route stage of the top now reads the
constraints again once the global-route parasitics are in. The same paths
also came out of detailed routing 17 ps under their global-route estimate.
A hold margin of 25 ps for all paths found 9,845 endpoints (771 at 12 ps)
and its repair had not finished after 25 minutes, so it was stopped; the
stream and ready inputs instead take 15 ps more hold margin
(``INPUT_HOLD_MARGIN``: their minimum input delay is lowered by it for the
repair, and the constraints are read again after it). With the port buffers
at the pins the input paths already carry the wire to the spine, and the
repair found 941 endpoints and added 10 hold buffers.

The ECO stage (``flow/pnr/eco.tcl``, ``flow/pnr/eco_route.tcl``, 7cf3b77). On the
fourth pass each of four routing attempts inside the ECO's own session
stopped with DRT-1231. Revision B's lane ECO routed in a fresh session after
one such stop, so the top's ECO now ends after its edits (``EDIT_ONLY``) and
routes in sessions of their own, as revision B's does. The edits add a
repeater (BUFx12f, SLVT) two thirds of the way along each clock net with a
single sink whose slew is over 65 ps at SS, and repair hold with 4 ps of
margin on the extracted parasitics. The final stage now takes the ECO's
database.

Results
-------

Flow's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass
     - fifth pass
   * - placement: worst slew, setup on ideal clocks
     - 354 ps, +14.4 ps
     - 295 ps, +7.6 ps
   * - global route: overflow, setup, hold
     - 0, +10.5 ps, -3.6 ps (771 endpoints found, 862 hold buffers)
     - 0, +8.2 ps, +11.3 ps (941 endpoints found, 10 hold buffers)
   * - detailed routing
     - 41 min at 8 threads, 0 markers, 11.6 GB
     - 39 min at 8 threads, 0 markers, 11.7 GB
   * - placed cells (``make util-top``)
     - 28,648
     - 28,931

ECO. The edit step (``ECO_CLOCK_SLEW=65``, ``ECO_HOLD_MARGIN=4``, both
corners, on the final database's extraction) put repeaters on six clock
wires with a single sink (the column input gates of columns 0 and 3 at 70.5
to 101.0 ps at SS, and the two root buffers of the report path's gated tree
at 93.7 ps), two slew buffers and one hold buffer::

   [INFO FLW-0066] ECO: 9 cells new or changed, 0 moved, 0 removed, 18 nets to route again

Its first routing session stopped after three iterations (30 min, 623 then
394 markers) with DRT-1231 at ``u_merge/sums[5][40]_reg/D`` and took that
cell's nets off for the next session; the second session had not finished
its second iteration after 25 min (651 markers after the first) and was
stopped, so that sign-off could run on this pass as it stood. Sign-off then
found the clock slew within its limit without the repeaters. Both sessions
report hundreds of markers over the whole design for 18 changed nets, and
each iteration takes about 10 min; why the router finds them was not
investigated.

Sign-off
--------

``signoff run signoff/ahm_top.toml -j 4`` at d6853fa on these databases
(with the fourth pass's pending rows) was stopped by the kernel for want of
memory 21 minutes in, while revision B's top run started beside it; the
checks that had reported::

   PASS  lock, size, structure, design, equiv, grid, bench (16 of 16), gatesim (24 of 24),
         placement, macros, coverage, parasitics, corners, crossings (7 of 7), power, lvs,
         constrained, sdc, exceptions
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row ahm_top:electrical: remove the row
   OPEN  slack        34 of 36 items passed
           fail hold/func/FF: -0.002779 ns (at least 0), g_column[3].u_column/g_input[1].u_input/store[1][14]_reg/QN to g_column[3].u_column/g_input[0].u_input/store[1][32]_reg/SI; 1 of 16592 endpoints miss, by 0.002779 ns in all
           fail hold/shift/FF: -0.002779 ns (at least 0), as in func; 1 of 16610 endpoints miss
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row ahm_top:clocks: remove the row

Electrical and clocks pass every item of their own; both pending rows are
now removed. An earlier start of the same run was stopped the same way
during its clocks check, with the same figures for electrical and slack,
and a later start was stopped with revision B's run below.

``signoff run signoff/ahm_top_revb.toml -j 4 --out build/signoff/top-revb``
at c340561, on this pass's top with revision B's lane views and layout
(``make final-revb-top``): bench, gatesim, crossings, electrical (13 of 13),
clocks (16 of 16), IR drop, LVS, routing, mutants and the rest pass so far;
slack fails on the same endpoint (-2.8 ps at FF, 1 of 16,632 endpoints in
func). The kernel stopped it for want of memory after these 27 checks,
when a CI run started beside it and revision A's second start; DRC, the
frozen check, levels and goals did not report. A top run takes about
15 GB, so two of them beside another large job do not fit in 47 GB.


Flat timing
-----------

``make -j1 NUM_CORES=2 flat-timing`` at c340561 on the lane's fifth and this
pass's final database:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - insertion (late)
     - skew
     - setup
     - hold
   * - SS, func
     - 481.3 to 576.7 ps (fourth pass 468.5 to 552.6)
     - 95.4 ps (84.1)
     - +12.0 ps
     - -3.1 ps (-35.2)
   * - SS, shift
     - as func
     - 95.4 ps
     - +161.1 ps
     - -3.1 ps (-30.1)
   * - FF, func
     - 294.4 to 391.7 ps (291.7 to 384.4)
     - 97.4 ps (92.7)
     - +199.0 ps
     - -26.8 ps (-0.6)
   * - FF, shift
     - as func
     - 97.4 ps
     - +533.1 ps
     - -26.8 ps (-8.4)

Insertion delay and skew stay within their limits, with less room than on
the fourth pass. The stream inputs' hold misses are gone. The worst hold at
both corners is now from a lane's output queue (``u_lane5/u_out_queue``) into
the top's latest register group, the stores of ``g_column[1].u_column/
g_input[1].u_input``, clocked 141 ps after the lane register at SS and 95 ps
after it at FF. The top's own run, which times the lanes by their views,
does not see this path fail.

Own checks on this pass's databases (at c340561): ``make scan-sim-top``
passes (18 chains, 15,182 shifts each); SLVT share 0.28% at the top;
utilisation 12.1% of the top's rows placed and 13.4% final;
``make check-floorplan-top`` fails its spine item (3,915 cells outside the
spine, in the channel and margin rows). Idle power was not measured on this
pass.

Open, with causes as far as they were found:

- Hold at FF in sign-off: one scan input of a column input store, -2.8 ps.
  The ECO that adds its buffer did not finish routing (above).
- Flat hold at FF (-26.8 ps) and at SS (-3.1 ps) on the lane-to-column
  paths above.
- Why the column input group of ``g_column[1]`` ends the latest at both
  corners, after the leaves stage had put every leaf within 521.0 ps at
  SS and 341.9 ps at FF on global-route parasitics, was not found. A
  reading of extracted timing with both corners in one session gave hold
  misses of up to -27.2 ps at FF that sign-off, one corner a session, did
  not see; that session read the extracted parasitics without naming a
  corner, so its FF figures are not used here.

