Layout and sign-off of the restart rule
=======================================

The lane's RTL gained the restart of a gain out of range (run record "Loud
scenes returning to a held P") after Release 1.0, so both levels of both
revisions were laid out again by ``make signoff`` in a clean clone with
``build/`` linked to an empty folder under ``/var/cache``, on this machine
(15 cores, 48 GB). The run was made in two parts, and stopped by hand in
the second.

First part, at 3ce26de
----------------------

Started 03:13 on 2026-12-29. ``.ci/run`` ran beside its first 26 minutes on
a clean clone of the same commit (passed), which slowed the lane's layout
to 1 h 40 min (1 h 00 min in the run at a166cd4).

.. include:: restart_run1_times.rst

The lane, from its new netlist (80,061 logic cells, 8,830 registers; the
release's 79,987 and 8,826):

.. list-table::
   :header-rows: 1

   * - stage (the flow's own reports, SS and FF in one session)
     - setup
     - hold
   * - clock tree
     - -3.9 ps (``u_gain`` into the ``h`` overflow flag)
     - +11.8 ps
   * - global route, after repair at an 8 ps margin
     - -5.4 ps, TNS -9.6 ps
     - +12.0 ps
   * - detailed route (43 min at 10 threads, 0 violations, peak 29.5 GB),
       final stage's extraction
     - -4.1 ps at ``u_gain/array_sum[142]_reg/D``, TNS -6.7 ps, two
       endpoints
     - +11.9 ps at SS, +5.9 ps at FF

The two endpoints are in the gain unit's first adder stage: from
``u_array/projection_rank[0]_reg`` through a select net of 40 loads and 17
levels of the adder tree, with the launching clock 48.6 ps later than the
capturing one. Global-route repair had left them at -5.4 ps and detailed
routing did not recover them, so the lane could not pass sign-off. The
first part was stopped at 05:13, in the top's clock-leaf stage; revision
B's lane ECO had been stopped by hand at its synthesis, before it read the
lane.

Mend: a setup ECO of threshold swaps on the routed lane
--------------------------------------------------------

``flow/pnr/vt_setup.tcl`` (stage ``5_3_vt`` between detailed routing and
the final stage, ``mk/pnr.mk``) gives cells of each path below an 8 ps
margin the faster twin of their master, from the endpoint back, on the
extracted parasitics. Twins share footprint and pin shapes, and the
database's own swap keeps the wires, so no cell is added or moved and no
wire changes. A swap stands only if the endpoint gains and every pin of the
cell keeps 10 ps of hold slack; the stage fails when a path below the
margin is left.

On the routed lane of the first part (run by hand, then in the second
part): 16 swaps (12 to SLVT, 4 to LVT), worst setup -4.1 to +8.0 ps, hold
unchanged at +5.9 ps, about 3 min at 4 threads. The stage was seen to fail
once: with the path finder given its bound in seconds, as ``eco.tcl`` gave
its hold bound, the finder returned only the two negative endpoints, the
stage left +0.2 ps and stopped with FLW-0099 against its margin of 8 ps.
The finder takes the bound in the session's unit (ps), so ``eco.tcl``'s
hold swaps had until then seen only negative hold slacks; both scripts now
give it in ps.

Second part, at 0a2c74a
-----------------------

``make signoff`` again in the same clone and build folder, at 0a2c74a,
started 05:13. Synthesis, the lane's placement, clock tree and routing
and the top's placement and clock tree were kept (their inputs' content was
unchanged); the lane's views came out unchanged for the top.

.. include:: restart_run2_times.rst

The lane of both revisions signed off (``signoff run -j 4 --record``)::

   SIGNOFF PASS ahm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ahm_lane_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off runs)
     - ``ahm_lane``
     - ``ahm_lane_revb``
   * - setup at SS, hold at FF
     - +8.0 ps, +5.9 ps
     - +8.0 ps, +5.7 ps
   * - logic cells, registers (bar 81,000 logic cells)
     - 80,061, 8,830
     - 80,262, 8,835
   * - placed cells, utilisation
     - 101,641, 60.9%
     - 101,714, 61.0%
   * - clock skew, port skew, clock slew at TT
     - 64.9 ps, 32.0 ps, 47.0 ps
     - 64.9 ps, 31.4 ps, 47.0 ps
   * - static IR drop
     - 0.56% (3.9 mV)
     - 0.56% (3.9 mV)
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - bench, gate-level runs
     - 15 of 15 items (28.325 M snapshots/s), 24 of 24
     - 15 of 15 items (28.325 M snapshots/s), 24 of 24
   * - coverage: lines, branches
     - 99.7%, 99.2%
     - 99.7%, 99.2%
   * - mutants: all, control
     - 28 of 30 (93.3%), 19 of 20
     - 28 of 30 (93.3%), 19 of 20
   * - power (the sign-off workload)
     - 106.35 mW
     - 106.36 mW

The mutant survivors are the same on both revisions: a constant bit of
the gain tree's extra row (``ahm_gain_unit.sv``, ``gain_step[0] ?
tree_extra : 52'd0``), the flag of ``h``'s third part held at 0, which no
input can kill (run record "Loud scenes returning to a held P", "The range
of ``h``"), and in control ``init_every`` held at 1 in the condition of the
initialisation's matrix enable. Revision B's ECO added 76 cells and removed
3, none moved (bound 150); ``make equiv-revb`` proved the routed netlist
equal to revision B's RTL (UNSATISFIABLE, 94 s), and revision B's lane
shifts its two chains (9,128 shifts, 0 errors).

The top
-------

The top's layout: global-route estimates setup +8.8 ps and hold +12.0 ps;
detailed routing 47 min at 8 threads, 0 violations, peak 12.0 GB. Its ECO
stage read a worst hold of -8.6 ps at FF and made 19 threshold swaps on the
data paths of column 2's stores; no cell or wire was added.

The make of the run was stopped by hand at 07:54, 2 h 41 min after the
second part's start and 16 min into the top's sign-off run, so that the
own checks could run beside that sign-off run; the own checks and a bench
of revision B's top (``make NUM_CORES=4 test-revb-top``) were then started
beside it, and the kernel stopped the sign-off run for want of memory
(47.6 GB in use at 07:54:30, sampled every 20 s). Revision B's top
sign-off did not run. What the top's run had reported by then::

   FAIL  slack        34 of 36 items passed, 732 s
           fail hold/func/FF: -0.008571 ns (at least 0), u_lane3/out_data[9] to g_column[3].u_column/g_input[0].u_input/store[1][9]_reg/D; 58 of 16592 endpoints miss, by 0.1784 ns in all
           fail hold/shift/FF: -0.008571 ns (at least 0), u_lane3/out_data[9] to g_column[3].u_column/g_input[0].u_input/store[1][9]_reg/D; 58 of 16610 endpoints miss, by 0.1784 ns in all

and PASS for lock, size, structure, equiv, design, crossings (7 of 7),
bench (16 of 16, 28.325 M snapshots/s), grid, gatesim (24 of 24),
macros, placement, power, parasitics, electrical, corners and coverage.
DRC, LVS, routing, IR drop, rtl, mutants, clocks and the rest did not
report.

The worst path runs from the lane's output pin ``out_data[9]`` (its
earliest clock-to-output arc, 200.2 ps at FF) straight into the store's D
pin, whose clock comes 207.5 ps after the lane's through the register
tree, a clock gate and five delay buffers (``clock_delay_131`` to
``135``). No cell stands on the data path, so the ECO stage's swaps,
which take data-path cells only, cannot reach it. Flat timing of revision
B (``make flat-timing-revb``, same top) reads the path from the lane's
``u_out_queue/store[1][9]_reg`` at -4.5 ps.

Pictures of the routed lane and top, ``runs/ahm_lane_final.png`` and
``runs/ahm_top_final.png``, were drawn from this run's final DEF files by
``make runs/ahm_lane_final.png runs/ahm_top_final.png`` at 0a2c74a.

What is open
------------

- The top's hold at FF (above). Not tried: hold buffers at the column
  input stores' D pins with the ECO's incremental routing, or faster twins
  on the capture side's delay buffers.
- A top sign-off run in full at this RTL, revision B's top sign-off, and
  the hand-offs.
- The top's sign-off run was lost because the own checks and a bench were
  started beside it by hand, against the memory schedule of ``make
  signoff`` (``mk/signoff.mk``), whose notes give a top sign-off run the
  machine to itself.

The top's hold and the flat skew were taken up afterwards, in the same
clone and build folder: run record "Hold and clock spread of the top at
the restart rule".
