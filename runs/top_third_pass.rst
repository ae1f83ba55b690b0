Third layout pass of the top
============================

The top was laid out again on the views of the lane's fourth pass (``make
final-top NUM_CORES=8`` from the floorplan on, with the stages as committed
at 498f01a and the grid and abstract of 5456ba6). Its floorplan, grid,
placement and scan stitching were redone because the top's M8 and M9 straps
and the lane's abstract changed (run record "Static drop of the top at the
lanes").

Changes
-------

Reset synchroniser. Global placement put ``u_reset_sync`` by the ``rst_n``
pin at the south edge, 150 um from the taps, and its leaf came 100 ps after
the other port registers (port skew 103.8 ps). The tree stage now moves its
cells beside the taps before the tree is built. On the final database it is
clocked at 488 to 501 ps at SS against a mean of 501 ps over the top's
flops.

Clock gate enables. Delay for a gated group of the top went ahead of its
gate, so the gate's enable, launched from a plain leaf, missed hold by
3.3 ps at FF. ``insert_delay_behind`` in ``flow/pnr/clock_balance.tcl`` now
puts the delay behind the gate.

Slew. Global-route repair keeps 30% of slew margin at the top (15% in the
lane), and the tree builder repairs long clock wires.

Results
-------

Flow's figures (``flow/pnr/final.tcl``, with the platform's via
resistances in the extraction, both corners in one session):

.. list-table::
   :header-rows: 1

   * - figure
     - second pass (066cfab)
     - third pass
   * - lane clock pins, SS, placement estimates at the tree stage
     - 306.0 ps
     - 303.9 ps
   * - top flops, SS, extracted (min, mean, max)
     - 
     - 431.1, 501.0, 555.7 ps
   * - lane clock pins, SS, extracted
     - 
     - 279.9 to 280.6 ps
   * - global route: overflow, setup, hold
     - 0, +0.5 ps, +11.8 ps
     - 0, -0.6 ps, +12.0 ps
   * - detailed routing
     - 38 min, 0 markers, 12.3 GB
     - 41 min at 8 threads, 0 markers, 11.4 GB
   * - hold, extracted
     - -3.3 ps at FF (sign-off)
     - -11.4 ps at FF, -7.6 ps at SS (flow's report)
   * - worst slew, extracted
     - 344 ps (sign-off)
     - 565 ps (flow's report)

Misses found on the final database
----------------------------------

Hold. The worst path at FF runs from a column queue's pointer flop on a
plain leaf (clocked at 246 ps) into the column's store, whose gate has seven
delay buffers behind it (347 ps). The repair at global route left 12 ps of
margin there, which extraction took away. At SS the worst is the ingress
input ``s_axis_tuser[6]`` (-7.6 ps).

Slew. The chains of the lanes in the eastern column run from the scan pins
under the central channel along the die's south margin to the next channel
(``scan_in[14]``: ``wire5269`` at x = 412 um to ``wire8898`` at x = 608 um).
No rows lie between the channels there, so repair cannot split the 195 um
wire, and the router put it on layers that gave 565 ps.

ECO. The ECO stage was run on the routed top (4 threads): it found 10 slew
violations and 13 hold endpoints and inserted 22 cells, with 40 nets to
route again. Its detailed routing had reached 60% of its first pass after
13 minutes and was stopped, so that the lane's ECO could run alone in
memory. The final stages take the routed database as it stands.

Flat timing
-----------

``make flat-timing`` on this pass's databases (both netlists, each level
with its own SPEF):

.. list-table::
   :header-rows: 1

   * - corner, mode
     - insertion (late)
     - skew
     - setup
     - hold
   * - SS, func
     - 461.8 to 607.3 ps
     - 145.5 ps
     - -8.3 ps
     - +3.7 ps
   * - FF, func
     - 281.9 to 417.5 ps
     - 135.6 ps
     - +176.1 ps
     - -40.2 ps

The worst hold at FF runs from a lane's output queue (clocked at 305.8 ps)
into a column's input store of the top (417.3 ps), whose gate has a chain
of delay buffers behind it. The top's register groups are balanced to the
latest group at SS only, and groups that meet at SS need not meet at FF:
here the gated column groups end up 111 ps after the lanes' registers. Why
the top's chains and the lane's tree scale apart between the corners was not
examined.

Sign-off of the clocks and the drop
-----------------------------------

``signoff run signoff/ahm_top.toml -j 4 --only lock,ir,clocks --out
build/signoff/top-irclk`` on this pass's databases at e3ba83f (16
minutes)::

   FAIL  clocks       16 of 17 items passed, 416 s
           fail pending/*: nothing fails under the pending row ahm_top:clocks: remove the row
   FAIL  ir           2 of 3 items passed, 971 s
           fail pending/*: nothing fails under the pending row ahm_top:ir: remove the row

Both checks pass on the design, and their pending rows were removed. The
drop is 4.01 mV (0.57%) on VSS and 4.32 mV (0.62%) on VDD. The timing that
the run computed gives hold -3.1 ps at SS and -11.4 ps at FF in func, and
slew 565 ps at SS on ``wire8898/A``, as the flow's reports do. DRC, LVS and
the gate-level runs of this pass have not been run.
