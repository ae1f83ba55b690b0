Fifth layout pass of the lane
=============================

The lane was laid out again from its tree stage's database of the fourth
pass (``make NUM_CORES=10 final-lane views-lane`` at 090ae61 with the
change below, then ``make views-lane`` for the fast corner's latency), so
that global routing, detailed routing, the final stage and the views were
redone. Netlist, floorplan, placement and clock tree are those of the fourth
pass.

Cause
-----

The fourth pass's only sign-off miss was slew on one select net of the
array (``u_array/net19200``, a BUFx10 with 105 loads), 336 ps at SS against
320 ps. At global route the worst pin of the whole lane was estimated at
266 ps, so the net came out of extraction at least 26% over its estimate.
Repair kept 15% of margin in the lane and 30% at the top, whose channel
wires had shown the same gap.

Fix
---

Global-route repair in the lane now keeps the top's 30% of slew margin
(``SLEW_MARGIN=30`` in ``mk/pnr.mk``). The repair then inserted 49 buffers
on 38 nets, and the worst estimated slew was 224 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass (498f01a)
     - fifth pass
   * - global route: setup, hold (estimates)
     - 
     - +8.1 ps, +8.2 ps
   * - detailed routing
     - 42 min at 10 threads, 0 markers
     - 39 min at 10 threads, 0 markers, 29.4 GB peak
   * - worst slew, extracted (flow's report)
     - 344.5 ps (``u_array/_43670_/A``)
     - 297.0 ps (``u_out_queue/_0912_/A``)
   * - setup, hold (sign-off)
     - met
     - +12.0 ps at SS, +1.6 ps at FF
   * - placed cells, utilisation (sign-off)
     - 98,489
     - 98,526, 60.0% of the core
   * - wire length
     - 
     - 526,433 um
   * - mean register clock arrival behind the pin (views, SS and FF)
     - 227.0 ps, not written
     - 226.8 ps, written at FF too
   * - IR drop (sign-off)
     - passes
     - 0.55% (3.86 mV)

Sign-off
--------

``signoff run signoff/ahm_lane.toml -j 4`` on these databases, 37 minutes::

   FAIL  electrical   13 of 14 items passed, 441 s
           fail pending/*: nothing fails under the pending row ahm_lane:electrical: remove the row
   SIGNOFF FAIL ahm_lane (not signed off): 27 passed; failed: electrical; open: record

Every check of the design passes. The only failure was the pending row of
the slew miss, which no longer fails, and the row was removed. The run
also gives clock skew 48.9 ps, port skew 35.4 ps, 28.391 M snapshots/s,
gate-level runs 24 of 24, mutants 96.7% (control 95%) and 0 DRC
violations outside the classes that stock blocks break too.

With the rows of the slew miss and of the record removed, ``signoff run
signoff/ahm_lane.toml -j 4 --record`` on the same databases (at 92db9bf
with those rows out, 40 minutes)::

   PASS  electrical   13 of 13 items passed, 624 s
   PASS  slack        36 of 36 items passed, 625 s
   PASS  mutants      2 of 2 items passed, 2282 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ahm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lane is signed off on this pass. Its figures are in runs/signoff.csv.

Hold at FF is 1.6 ps. Flat timing has read hold 4 to 6 ps worse inside a
block than the block's own run, so the lane holds less margin than flat
timing may need. That was not changed on this pass.
