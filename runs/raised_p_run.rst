Layout and sign-off of the raised-P rule
========================================

``make signoff`` at c9863a6 in the main checkout, ``build/`` linked to the
build folder of the restart rule's runs, started 02:03 on 2026-12-30. The
lane's RTL had changed (c9863a6), so every stage from synthesis on ran
again. The top's stages ran later than the lane's, with the flow as
committed by then: d2bb6ca (the top ECO's clock-net copies and the clock
stage's port-register swaps) and aea8e07 (revision B's patch taken again,
read by revision B's lane ECO). Stage times from ``build/wall_times.tsv``:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis (lane and top side by side)
     - 6 min
     - 
   * - lane layout and views (10 threads)
     - 1 h 22 min
     - detailed routing 0 violations; the setup stage's 3 swaps took setup
       at SS from +3.6 to +8.7 ps in its reading, hold +2.4 ps
   * - top layout (8 threads)
     - 2 h 00 min
     - see below
   * - revision B's lane ECO, beside the top
     - 48 min
     - 77 cells added, 3 removed, 0 moved (limit 150)
   * - revision B's equivalence
     - 4 min
     - failed: ``FAIL at differ_next:u_gain.h_sum[0][386]_reg``; the whole
       run then started no more stages
   * - lane sign-off (``-j 4 --record``)
     - 60 min
     - SIGNOFF PASS, 28 checks
   * - revision B's equivalence, by hand at 5924c11 (``make NUM_CORES=4
       equiv-revb``)
     - 4 min
     - UNSATISFIABLE in 157 s; ``make equiv-revb-mutant``: the one-gate
       mutant fails at ``u_gain.update_reg``
   * - revision B's lane sign-off, by hand (``signoff run -j 4
       signoff/ahm_lane_revb.toml --record --out build/signoff/lane-revb``)
     - 54 min
     - SIGNOFF PASS, 29 checks
   * - top sign-off, by hand (``signoff run -j 12 signoff/ahm_top.toml
       --record``)
     - not kept
     - SIGNOFF FAIL on ``slack`` (below)

The equivalence's pairing
-------------------------

``flow/equiv/miter.py`` pairs registers that synthesis left without a
matching name on the two sides in the order of their numbers. The gain
unit's ``h_high[t]`` is a copy of bits 12 to 51 of each half of
``h_sum[t]``, and synthesis keeps each twin under either name: on the new
lane the gate side kept ``h_high`` where the RTL side kept ``h_sum``, with
one twin the other way round, so the order put ``h_high`` bit 241 against
``h_sum`` bit 324 instead of 325, and the proof failed at the first wrong
pair it reached. A wrong pairing only assumes a start state that the proof
of the next states then checks, so it fails and never passes. The pairing
now takes ``h_high`` bit k against ``h_sum`` bit 52 (k div 40) + 12 +
(k mod 40) first (5924c11).

The top
-------

After detailed routing the top read -4.0 ps of setup at SS (TNS -6.4 ps)
and -20.7 ps of hold at FF on the ECO stage's extracted parasitics. The ECO
(``ECO_CLOCK_SLEW`` 62 ps) copied one clock leaf
(``clknet_leaf_5_clk_tap_flops``: 71.4 ps over 70 um, 8 of its 16 sinks to
the copy), swapped 13 cells to slower twins for hold and gave 253 hold
buffers to 208 endpoints; 389 nets were routed again in two sessions (the
first stopped with DRT-1231), 0 violations.

The clock stage read, before its swaps, a spread of 97.5 ps at SS, setup
-3.7 ps and hold -12.8 ps. The 470 port registers of ``clk`` had a mean late
arrival of 513.4 ps, the report arbiter's ``store[0][1]`` 45.7 ps before
it. 21 swaps to slower twins (the arbiter's 16 leaf buffers and its two
root buffers, its clock gate ``_524_``, one output leaf and one tap leaf)
brought the earliest to 23.5 ps before the mean and the spread to 86.1 ps;
the stage passed. Its last reading was setup -17.2 ps: the swap of the
clock gate ``u_report_arbiter/u_report/_524_`` to its RVT twin raised the
gate's own enable setup time, a check that the stage did not read (it read
the registers behind the cell). The stage now reads the swapped cell's own
input pins as well (:doc:`returning_after_scene`).

Paths on the final top (``report_checks`` on its database and parasitics,
one corner a session, the flow's SDC):

- setup at SS: ``u_report_arbiter/u_report/_524_/ENA`` -17.2 ps (above),
  then ``u_ingress/held[0][0]_reg/D`` -3.8 ps, left by routing; the flow's
  setup stage of threshold swaps for the top (``$(TOP)/eco/vt.odb``) is
  committed after the run and has not run.
- hold at FF: ``u_registers/noisy_thresh[7]_reg/SI`` -12.8 ps and two more
  scan inputs of ``u_registers`` at -10.8 and -10.2 ps, from
  ``u_registers/fault_limit[1]_reg`` (clock at 279.9 ps) to a register
  whose clock arrives at 369.1 ps, with two hold buffers already on the
  path. These are scan-shift paths: the top's ECO repairs hold in func mode
  only (``SIGNOFF_MODE=func``).

The top's sign-off run
----------------------

The run ended SIGNOFF FAIL; its ``--record`` wrote the top's rows of
``runs/signoff.csv`` (setup -17.2 ps at SS, hold -12.8 ps at FF, 855.6 mW,
398,874 um of wire). Its report was not kept: the build folder was lost
with the machine before it was copied. As read while it ran, ``clocks``
passed 16 of 16 items (port-register skew and clock-pin slew within their
limits, which failed at 432be88), ``slack`` failed on the paths above, and
``bench`` (16 of 16), ``gatesim`` (24 of 24), ``lvs``, ``routing``, ``ir``,
``mutants`` and ``coverage`` passed; ``drc`` had not ended when it was last
read. Revision B's top, the own checks and the hand-offs did not run on
this layout. The next layout is that of 48c82e3 (:doc:`returning_after_scene`).
