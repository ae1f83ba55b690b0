Third layout pass of the lane
=============================

The lane was laid out again from synthesis at 4096584 (``make synth-lane
place-lane stitch-lane cts-lane route-lane final-lane views-lane`` with
``NUM_CORES=8``, the final stage and views with 4), for the clock tree, the
drop and the chain end of the second pass.

Cause
-----

Synthesis inferred 67 local clock gates (``clockgate -min_net_size 4``)
below the lane's root gate. The tree builder balanced their branches with
chains of up to six delay buffers, so the registers sat 307 ps (mean) behind
the lane's clock pin, against 240 ps planned, with 86 ps of skew. The drop
was highest beside the weight macros' clock buffers, where the M5 and M6
straps stood 5.4 um apart, and ``scan_out[0]`` left from its last flop,
since a port that the RTL ties low gets no buffer.

Fix
---

- ``CLOCK_GATE_MIN_FLOPS`` sets the smallest register group that gets a
  clock gate. The lane set it to 1024, so only its root gate remains and
  every enable became a multiplexer ahead of its flop.
- M5 straps at a 2.7 um pitch and M6 straps 0.416 um wide.
- The chain stitcher gives a tied or unread scan port a buffer at its pin.
- The outline is fixed at 193.104 x 146.070 um.
- Repair keeps wires under 150 um and, at global route, 15 ps of slew
  margin.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - second pass (28e29b7, 41c5a1b)
     - third pass (4096584)
   * - logic cells after synthesis (buffers and ties aside)
     - 77,215
     - 85,790
   * - clock gates
     - 68
     - 1
   * - cells, final
     - 82,883
     - 103,708
   * - utilisation, placed and final (own count)
     - 52.0%, 56.5%
     - 55.2%, 57.8%
   * - register arrival behind the clock pin, mean (views)
     - 306.9 ps
     - 256.6 ps
   * - flops, SS, extracted (with the port's own 55 ps)
     - 86 ps skew (sign-off run)
     - 299.0 to 325.8 ps (27 ps)
   * - macro clock pins, SS, extracted
     - 
     - 331.1 to 353.8 ps
   * - setup, SS, final
     - -0.9 ps (one endpoint)
     - -6.0 ps (6 endpoints, -14.7 ps in all)
   * - hold, FF, final
     - +5.0 ps
     - +3.3 ps
   * - pins over the slew limit
     - 11
     - 0
   * - detailed routing
     - 48 min, 0 markers
     - 40 min, 0 markers, 28 GB
   * - SLVT share
     - 3.48%
     - 0.83%

The arrival figures come from an OpenROAD session on the final database
with its SPEF (``clock_arrival`` of ``flow/pnr/clock_balance.tcl`` over
every register clock pin). The macro clock pins sit 5 to 28 ps after the
latest flop, since each macro's buffer hangs beside a leaf buffer and drives
two 25 fF pins.

Misses
------

``signoff run signoff/ahm_lane.toml -j 4`` on this database fails the check
``size``: 85,760 cells against at most 81,000, buffers and ties aside. The
enable multiplexers that replaced the 67 gates are the cause. Synthesis alone
was run with other group sizes to find the bound:

.. list-table::
   :header-rows: 1

   * - ``CLOCK_GATE_MIN_FLOPS``
     - clock gates
     - logic cells
   * - 4 (second pass)
     - 68
     - 77,215
   * - 64
     - 25
     - 80,323
   * - 128
     - 9
     - 82,364
   * - 1024 (this pass)
     - 1
     - 85,790

A group size of 64 keeps the lane under the bar, and leaves 24 local gates,
which have to stand at one depth of the tree so that no delay chains are
needed. That tree has not been built yet. Setup misses by 6.0 ps at SS on
the gain unit's array sums. The ECO stage that would mend it stopped twice:
once on DRT-1231 at a scan enable pin beside its changes, and once when the
machine ran out of memory with the top's detailed routing beside it (about
30 GB each).
