Fourth layout pass of the top
=============================

The top was laid out again on the views of the lane's fifth pass (``make
NUM_CORES=8 final-top`` from the floorplan on, with the scripts as committed
at c63ef21). Development runs of each change were made on the lane's
fourth-pass views in a scratch folder up to global routing.

Changes
-------

Margin rows. Rows now run along the die's south and north margins over the
whole width (``flow/pnr/top_floorplan.tcl``), split at the central channel,
whose southern part still holds the clk pin's buffer. The eastern lanes'
scan nets that ran 195 um between channels with no row for a buffer are now
buffered there: on the development run the worst estimated slew after
global routing fell from the wire along the margin to 224 ps.

SLVT trunk and H-tree. The lanes' macros were clocked 607 ps after the port
at SS, past the 595 ps limit. The pin buffer, trunk repeater, root, pair and
column buffers and the repeaters towards distant clock gates are now SLVT.
On placement estimates the lane clock pins are reached at 260.0 ps against
303.9 ps before.

Register leaves at global route (``flow/pnr/clock_leaves.tcl``, a stage of
its own ahead of global routing's repair). The tree stage balances register
groups on placement estimates at SS only. After global routing the top's
leaves spread from 432 to 523 ps at SS (the leaves of the tap that holds the
plain registers alone were 75 ps apart), and at FF a gated column group came
111 ps after the lanes' registers on the third pass. The stage routes the
design, then at SS and FF:

- removes tree-stage delay buffers above groups whose latest flop stays
  within half a step of the lanes' mean register arrival;
- adds delay buffers behind each leaf driver to bring the leaf nearest that
  arrival at both corners (one BUFx4 is 32 ps at SS and 18 ps at FF);
- moves delay buffers from behind a clock gate to ahead of it while its
  enable has less than 40 ps of setup slack, so that the gate closes later
  and its flops keep their arrival.

Repair after these edits in the same session stopped with EST-0104
(inconsistent parasitics state), with or without the removed buffer's net
destroyed, so the global-route stage starts afresh from the stage's
database.

Stage figures::

   [INFO FLW-0062] lane registers at SS 481.1 ps, FF 328.3 ps: 3 delay buffers of the tree stage removed
   [INFO FLW-0060] leaves SS 423.0 to 511.6 ps, FF 265.2 to 340.6 ps, lane registers at SS 481.1 ps, FF 328.3 ps: 179 delay buffers on 176 leaves (steps 32.0, 18.0 ps)
   [INFO FLW-0060] leaves SS 471.6 to 519.1 ps, FF 293.7 to 340.6 ps, lane registers at SS 481.1 ps, FF 328.3 ps: 0 delay buffers on 0 leaves (steps 33.1, 18.6 ps)
   [INFO FLW-0063] u_ingress/u_gate/u_icg: enable slack -52.0 ps, one delay buffer moved ahead of the gate

The first version moved gates' delay before the leaves were delayed and
with 10 ps of margin; the ingress gate's enable then missed setup by 20.4 ps
after global route, because the port budgets' reference register moved
later with the leaves. Moving after the leaves with 40 ps of margin gave
+10.5 ps. A hold margin of 20 ps at global route, tried on a development
run for the input ports' hold misses of the third pass, found 7,443
endpoints against 889 at 12 ps and was dropped.

Results
-------

Flow's figures (``flow/pnr/final.tcl`` and the stage reports):

.. list-table::
   :header-rows: 1

   * - figure
     - third pass
     - fourth pass
   * - lane clock pins, SS, placement estimates at the tree stage
     - 303.9 ps
     - 260.0 ps
   * - global route: overflow, setup, hold
     - 0, -0.6 ps, +12.0 ps
     - 0, +10.5 ps, -3.6 ps (771 endpoints found, 862 hold buffers)
   * - detailed routing
     - 41 min at 8 threads, 0 markers, 11.4 GB
     - 41 min at 8 threads, 0 markers, 11.6 GB
   * - setup, hold, extracted
     - met, -11.4 ps at FF
     - +21.4 ps at SS, -6.1 ps at SS and -8.7 ps at FF
   * - worst slew, extracted
     - 565 ps (scan wire along the south margin)
     - 336 ps (``input157/A``, port ``s_axis_tdata[63]``)

Sign-off
--------

``signoff run signoff/ahm_top.toml -j 4`` on these databases, at c63ef21
with the pending rows of the top's slew and level removed::

   FAIL  crossings    5 of 6 items passed
           fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_lane7.scan_in[1] (clk)
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 3 pins over; worst input157/A 0.3362 ns (at most 0.32), input149/A 0.3237 ns (at most 0.32)
   OPEN  slack        30 of 36 items passed
           fail hold/func/SS: -0.020228 ns (at least 0), s_axis_tdata[88] to u_ingress/u_buffer/store[0][88]_reg/D; 22 of 16592 endpoints miss
           fail hold/func/FF: -0.011794 ns (at least 0), s_axis_tdata[88] to u_ingress/u_buffer/store[0][88]_reg/D; 17 of 16592 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 84.881 ps (at most 60), u_merge/fault_status[63]_reg/CLK; 18 of 7543 pins over

   PASS  drc          3 of 3 items passed, 8130 s
   SIGNOFF FAIL ahm_top (not signed off): 25 passed; failed: crossings, clocks, electrical; open: slack, record

The run took 2 h 16 min, most of it DRC on 558 windows. Size, structure,
equivalence, design, bench, grid, macros, gate-level runs (24 of 24),
coverage (100% of lines, 99.8% of branches), placement, power (830.9 mW),
parasitics, corners, LVS, exceptions, constrained, sdc, rtl, IR drop
(0.86%, 6.05 mV), routing, DRC, mutants (27 of 30, control 18 of 20),
levels and goals pass. Setup is +29.5 ps, clock skew 71.4 ps, port skew
36.2 ps, and the mean register clock arrival is 480.4 ps at SS and
302.1 ps at FF.

Causes, as read from the reports:

- Crossings. Sixteen chains start at a lane's scan input. In func the scan
  inputs carry a false path, so sign-off takes them as asynchronous, and the
  lane's timing view keeps the scan input's setup arc without the scan
  multiplexer that scan_en holds. A static entry for these crossings, with
  that reason, is in ``signoff/ahm_top.toml`` since f7abee0 and has not been
  through a run.
- Port slew. The input buffers of ``s_axis_tdata[63]`` and two more stand
  in the central channel's rows about 129 um north of their pins, where
  global placement put them beside their loads. Their port wires, driven by
  the constraints' BUFx2, reach 336 ps.
- Hold. Ingress input-store flops capture stream inputs whose minimum delay
  counts from the register nearest the top's mean arrival. Their leaves
  were delayed towards the lanes' register arrival, and at FF they are about
  40 ps after the reference (333 against 291.5 ps at global route). Hold
  repair at global route left -3.6 ps.
- Clock slew at TT. The leaf stage's BUFx4 that takes over a leaf's 16
  flops (``clock_leaf_delay_6`` behind ``clkbuf_leaf_20_clk_tap_flops``,
  a BUFx12) gives 84.9 ps at the flops' clock pins against 60 ps. A first
  buffer as strong as the leaf's old driver was tried on a development run:
  its leaves spread from 483 to 582 ps at SS, wider than before, and the
  change was withdrawn before detailed routing. The cause of the spread was
  not found.

ECO. ``make NUM_CORES=8 eco-top`` on the routed database found 7 slew
violations (7 buffers) and 26 hold endpoints (27 hold buffers), 34 cells
new or changed and 54 nets to route again. Each of its four detailed
routing attempts stopped with DRT-1231 on a pin beside the changes (SE
pins of two ``u_merge`` flops, then D pins of a merge and a column input
flop), after 6 to 30 minutes each. The stage gives up after four attempts,
so there is no ECO database.

Placement. ``make check-floorplan-top`` fails its spine item: 3,909 of the
top's cells lie outside the spine, nearly all in the channels' rows (on a
development run's placement with the same scripts, 3,840 in the channels
and 106 in the margins). The channel
rows were meant for port, repeater and repair buffers. This item already
failed on the earlier passes (65 cells).

Flat timing
-----------

``make -j2 NUM_CORES=4 flat-timing`` at 5c7fffb on the lane's fifth and
the top's fourth pass (both netlists, each level with its own SPEF):

.. list-table::
   :header-rows: 1

   * - corner, mode
     - insertion (late)
     - skew
     - setup
     - hold
   * - SS, func
     - 468.5 to 552.6 ps (third pass 461.8 to 607.3)
     - 84.1 ps (145.5)
     - +12.0 ps
     - -35.2 ps
   * - SS, shift
     - as func
     - 84.1 ps
     - +132.1 ps
     - -30.1 ps
   * - FF, func
     - 291.7 to 384.4 ps (281.9 to 417.5)
     - 92.7 ps (135.6)
     - +192.4 ps
     - -0.6 ps
   * - FF, shift
     - as func
     - 92.7 ps
     - +513.8 ps
     - -8.4 ps

Insertion delay and skew meet their limits at both corners. The latest
clock pin is a lane's ring macro (``u_lane2/u_ring_lo``), the earliest a
column register of the top. The worst hold at SS is the stream input
``s_axis_tdata[88]`` into the ingress store: flat, the input's minimum delay
counts from a register clocked at 431.1 ps (early) and the store is clocked
at 526.9 ps (late).

Own checks on these databases at 5c7fffb: ``make scan-sim-top`` passes (18
chains, 15,182 shifts each), SLVT share 0.82% in the lane and 0.36% at the
top, utilisation 12.1% of the top's rows placed and 13.4% final.
