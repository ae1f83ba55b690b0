Sixth layout pass of the top
============================

The top was laid out again from its floorplan on lane views that carry each
output's earliest clock-to-output arc (``make NUM_CORES=8 route-top``, then
``make NUM_CORES=8 final-top``, with the scripts as committed in this pass's
commit; the lane's databases stood). The ECO stage on the routed database
now mends its hold miss by a threshold swap, with no wire changed. Each
change answers a miss of the fifth pass (run record "Fifth layout pass of the
top").

Cause: the lane's views gave hold no earliest arc
-------------------------------------------------

Flat timing of the fifth pass found hold at -26.8 ps at FF from a lane's
output queue (``u_lane5/u_out_queue``) into the stores of the top's column
input that takes it (``g_column[1].u_column/g_input[1].u_input``), while the
top's own sign-off, timed with the lane's views, gave the same paths
+112.4 ps. The lane's Liberty view, as OpenSTA's ``write_timing_model`` writes
it, gives each output a single clock-to-output arc, taken from the latest
path at every corner (its maker uses the latest arrival for the table, even
for the fast corner's view). On the fifth pass's FF view, ``out_data[48]``
read 361.8 ps (rise) at 1.44 fF, where the earliest path took 203.2 ps; the
top's hold repair and its sign-off therefore read every lane output 7.5 to
216.0 ps later than its earliest path (the range over the 69 outputs at FF).

Changes
-------

Earliest arcs (``flow/pnr/views.tcl``). After ``write_timing_model`` each
session measures, at every output's driver and without derates, the latest
and earliest arrival (rise and fall), and adds to each clocked output a second
arc whose tables are the first one's less that difference::

   [INFO FLW-0093] build/ahm_lane/views/ahm_lane_FF.lib: 69 outputs take an earliest clock-to-output arc

OpenSTA keeps only one of two unconditioned arcs between the same pins, and
switches an unconditioned arc off beside a conditioned one, so both arcs
carry a condition that always holds, written differently on each
(``scan_en | !scan_en``, ``!scan_en | scan_en``). With these views and the
fifth pass's final database, the top's own timing at FF gave the flat result
(-28.3 ps at ``g_column[1].u_column/g_input[1].u_input/store[1][48]_reg/D``,
69 endpoints below zero; flat timing -26.8 ps), and setup was unchanged. A
stage that checks every clocked output for its earliest arc stops the session
if one lacks it (``FLW-0094``); it failed once, on the first draft, for the
two scan outputs, whose nets are named apart from their ports.

The top from its floorplan. The views enter the floorplan by content, so
every stage ran again with the scripts of the fifth pass otherwise. The
global-route stage's hold repair (12 ps margin) now saw the lanes' outputs:
setup +8.2 ps and hold +6.2 ps on global-route parasitics, 0 overflow, 2,072
hold buffers against 1,821 on the fifth pass. Detailed routing took 49 min
at 8 threads (46 min in the router, 11.8 GB), with 0 markers.

The ECO stage (``flow/pnr/eco.tcl``, ``flow/pnr/eco_route.tcl``). Three
faults of the stage were found and fixed on this pass:

- Its parasitics missed 330 nets of the top, those named as a cell (the
  clock tree's delay and leaf buffers name their output nets so): the
  extraction of the routed database gave them no parasitics under those
  names, and the ECO's timing reached the lanes' clock pins 98 ps early at FF
  (68.6 against 166.3 ps). On this pass's routed database it read hold misses
  at the lanes' outputs (-0.2 ps) that sign-off does not see, and missed the
  one that it does (-5.4 ps). The top's ECO now renames those nets before
  extraction, as the final stage does (``ECO_RENAME_NETS``), and then reads
  what the final database reads. The fifth pass's ECO (its clock repeaters
  and hold buffer) was chosen on the faulty parasitics. The lane's ECO stage
  has 40 such nets and was built without the renaming; its result was signed
  off on the final extraction.
- It timed the flow's own mode, in which ``scan_en`` is free; it now times
  the func mode that sign-off times (``SIGNOFF_MODE=func``).
- Its routing ran the router over the whole top in a session of its own
  (10 min an iteration, hundreds of markers). A hold miss is now mended
  first by threshold swaps (``ECO_VT_HOLD``): each cell on the miss's data
  path, from the endpoint's driver back to the launching flop, may take the
  slower twin of its master (SLVT to LVT, LVT to RVT), whose layout differs
  only in its threshold implant, so the wires stay. A swap stands if the
  endpoint gains and the cell's outputs keep 50 ps of setup slack. The
  database's own master swap is used; ``replace_cell`` took the nets' wires
  off. With the swaps alone (``ECO_VT_ONLY``) the routing stage finds every
  net wired and leaves the router out (``FLW-0096``)::

   [INFO FLW-0098] 330 nets named as cells renamed
   [INFO FLW-0095] g_column[3].u_column/g_input[0].u_input/store[1][32]_reg/SI: hold -5.4 to 3.1 ps, g_column[3].u_column/g_input[1].u_input/store[1][14]_reg to SDFHx1_ASAP7_75t_R
   [INFO FLW-0066] ECO: 0 cells new or changed, 0 moved, 0 removed, 1 threshold swaps, 0 nets to route again
   [INFO FLW-0096] every net has its wires: no detailed routing

  The edit step took 1.5 min and the routing step 17 s (at 8 threads). Tried first on the
  fifth pass's final database, the same swap took that endpoint from -2.8
  to +5.7 ps, with 583 ps of setup slack left at the flop's own paths at SS.

Flat timing
-----------

``make -j1 NUM_CORES=2 flat-timing`` on the lane's fifth pass and this top
(the top's final database with the swap), each corner and mode in its own
``sta`` session:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup (ps)
     - hold (ps)
     - clk insertion, late (ps)
     - skew (ps)
   * - SS func
     - +10.6
     - +17.7
     - 478.9 to 577.0
     - 98.1
   * - SS shift
     - +172.6
     - +18.0
     - 478.9 to 577.0
     - 98.1
   * - FF func
     - +175.9
     - +1.6
     - 290.9 to 390.9
     - 100.0
   * - FF shift
     - +544.8
     - +1.6
     - 290.9 to 390.9
     - 100.0

Against the fifth pass: hold at FF from -26.8 to +1.6 ps and at SS from -3.1
to +17.7 ps; setup at SS from +12.0 to +10.6 ps. Skew grew from 95.4 to
98.1 ps at SS and from 97.4 to 100.0 ps at FF, which meets the limit of
100 ps with nothing to spare: the latest pin is still a store of
``g_column[1].u_column/g_input[1].u_input`` (390.9 ps at FF), and the
earliest at FF is a store of the report arbiter (290.9 ps, 294.4 ps on the
fifth pass).

Sign-off
--------

``signoff run signoff/ahm_top.toml -j 4 --record`` on this pass's final
database (scripts of 8d9505f), 2 h 41 min (DRC took most of it, with an
idle-power measurement and, for its first seven minutes, revision B's top
run beside it)::

   PASS  slack        36 of 36 items passed, 976 s
   PASS  electrical   13 of 13 items passed, 973 s
   PASS  clocks       16 of 16 items passed, 1450 s
   PASS  lvs          7 of 7 items passed, 1520 s
   PASS  ir           2 of 2 items passed, 1750 s
   PASS  routing      6 of 6 items passed, 2463 s
   PASS  mutants      2 of 2 items passed, 4129 s
   PASS  drc          3 of 3 items passed, 9438 s
   SIGNOFF PASS ahm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - fifth pass
     - sixth pass
   * - setup at SS (ps)
     - +8.2 (global route), met at sign-off
     - +9.4
   * - hold at FF (ps)
     - -2.8, one scan input
     - +3.1 (the same scan input, after the swap)
   * - flat hold at FF (ps)
     - -26.8
     - +1.6
   * - flat skew at SS / FF (ps)
     - 95.4 / 97.4
     - 98.1 / 100.0
   * - placed cells
     - 28,931
     - 29,182
   * - hold buffers
     - 1,821
     - 2,072
   * - static drop, VDD / VSS
     - not reported
     - 1.00% / 0.91% (limit 2%)
   * - clock slew at TT (ps)
     - passed
     - 52.1
   * - whole sign-off run
     - stopped for memory before DRC
     - SIGNOFF PASS, recorded

Revision B's top (``signoff run signoff/ahm_top_revb.toml -j 4 --out
build/signoff/top-revb``) was started beside it and stopped by the kernel
for want of memory seven minutes in (its process had been set to be the
kernel's first choice, so that revision A's run would go on). Its later
runs are in the run record "Revision B's top".

Own checks on this pass: ``make scan-sim-top`` PASS (18 chains, 15,182
shifts each), ``make slvt-top`` 0.28%, ``make util-top`` 12.1% placed and
13.5% final, ``make idle-power`` 1.93% and ``make idle-power-revb`` 1.97%
(run record "Idle power"). ``make check-floorplan-top`` still fails its
spine item (3,915 cells outside the spine), as on the fifth pass: placement
did not change. ``make handoff`` built every file of revision A's hand-off.

Not done on this pass: one ``make signoff`` from a clean checkout, revision
B's top run, ``make handoff-revb``.
