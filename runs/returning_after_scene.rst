Scenes returning after another scene, and the high-P restart
=============================================================

The fault
---------

At c9863a6 a subband restarted on a held P (a diagonal part at its ceiling
of 8.0) only where ``d`` was 2.0 or more, on a raised P (every diagonal part
4.0 or more) where ``y^H P y`` was 0.5 or more, and restarted W with P where
a gain part was clipped on a held P. After 400 snapshots of another scene
and 1,000 zero snapshots, the zero snapshots raise P until one diagonal part
reaches the ceiling, while the parts along the old scene stay small. The
first snapshot of the new scene then met a P that was held but not raised,
with ``d`` from 1.0 to 2.0 and no part clipped, took its gain at scale 1.0
and grew the weight columns; that update took P off its ceiling, and the
next pass, whose ``d`` was 8.0 to 2^31 on a P neither held nor raised,
restarted P alone (a clipped gain) or nothing, so W kept the grown columns.

``model/tracking.py`` at 5924c11, ``--quiet-after 400 --quiet 1000
--snapshots 1800 --new-scene --residual-limit 0.05`` on seeds 61 to 140 at
amplitudes 0.3, 0.4 and 0.5 and both ``beta`` values: 9 of 480 runs end
their 49th to 64th snapshots above 5% of their input energy (seed 78 at
0.3 and ``beta`` = 0.97: 3.29 times it). Traced with the model (a script
outside the tree, on the model of 5924c11), the first four of them:

.. list-table::
   :header-rows: 1

   * - ``beta``, amplitude, seed
     - P's diagonal at the first returning snapshot
     - first pass: ``E``, ``y^H P y``, largest gain part
     - second pass: ``E``, largest column norm after it
   * - 0.99, 0.5, 98
     - 1.20, 8.03, 1.00, 3.02
     - 24, 0.082, 0.666
     - 26 (gain clipped: P alone restarts), 2.23
   * - 0.97, 0.3, 78
     - 4.83, 6.75, 3.94, 8.07
     - 24, 0.514, 0.788
     - 31, 2.71
   * - 0.99, 0.3, 110
     - 0.05, 4.69, 8.03, 4.25
     - 24, 0.106, 0.761
     - 31, 1.83
   * - 0.99, 0.5, 108
     - 2.22, 8.05, 3.27, 3.50
     - 24, 0.562, 0.455
     - 29, 3.43

The measures that the gain unit has at hand do not tell these passes from
steady tracking on their own. Over seeds 61 to 140 (all stretches) and 11
to 70 (amplitudes 0.03 and 0.1), the held-P updates of steady weak
tracking reach gain parts of 0.98 and ``y^H P y`` of 0.41, and loud scenes
from reset reach ``E`` of 26 to 31 in their first 64 snapshots (on P near
the identity), so neither a gain level on a held P nor an ``E`` level on
any P serves. What the nine runs share is the second pass: ``d`` of 2.0 or
more while a diagonal part of P is still far above the identity.

The rule
--------

The gain is also out of range, and the subband restarts, where ``d`` is
2.0 or more and any diagonal part of P is negative or at or above 2^25
(2.0): P high. This takes in the held-P test of 97b2a27 (a held P is high).
After reset and after each restart P is the identity, which is not high, so
a loud scene's first passes from the initial state do not restart.

Rules tried in the model (``model/restart_trials.py``; ``raised`` is the
rule of c9863a6, ``high4`` the same test at 4.0, ``taken`` the rule of
48c82e3):

``python3 model/restart_trials.py --rules raised,high4,taken --seeds 61-140
--amplitudes 0.3,0.4,0.5 --jobs 6`` at a4ab830 (the script as committed
there; the columns as in :doc:`returning_scenes`):

::

   rule                 stretch  runs  >5% @64  >5% @150  sine>0.2  not PD  restarts
   raised               zeros     480        0         0        15       0         1
   raised               noise     480        0         0        15       0         1
   raised               new       480        9         4        16       0         1
   raised               reset     480        0         0        14       0         1
   high4                zeros     480        0         0        15       0         1
   high4                noise     480        0         0        15       0         1
   high4                new       480        0         0        15       0         1
   high4                reset     480        0         0        14       0         1
   taken                zeros     480        0         0        15       0         1
   taken                noise     480        0         0        15       0         1
   taken                new       480        0         0        15       0         1
   taken                reset     480        0         0        14       0         1

``python3 model/restart_trials.py --rules raised,taken --seeds 11-60
--amplitudes 0.3,0.4,0.5 --jobs 6`` at a4ab830, the seeds of ``make
tracking``:

::

   rule                 stretch  runs  >5% @64  >5% @150  sine>0.2  not PD  restarts
   raised               zeros     300        0         0         0       0         0
   raised               noise     300        0         0         0       0         0
   raised               new       300        0         0         0       0         0
   raised               reset     300        0         0         0       0         1
   taken                zeros     300        0         0         0       0         0
   taken                noise     300        0         0         0       0         0
   taken                new       300        0         0         0       0         0
   taken                reset     300        0         0         0       0         1

At amplitudes 0.03 and 0.1 the 5% criterion does not apply (noise alone is
more than 5% of a scene of 0.03); these runs count the sines above 0.2 and
the restarts after the 64th snapshot. ``python3 model/restart_trials.py
--rules raised,taken --seeds 11-70 --amplitudes 0.03,0.1 --jobs 6`` at
a4ab830:

::

   rule                 stretch  runs  >5% @64  >5% @150  sine>0.2  not PD  restarts
   raised               zeros     240      170       120         8       0         7
   raised               noise     240      170       120         8       0         7
   raised               new       240      168       120        10       0         7
   raised               reset     240      158       120         9       0         8
   taken                zeros     240      172       120         8       0         7
   taken                noise     240      173       120         8       0         7
   taken                new       240      173       120        10       0         7
   taken                reset     240      161       120         9       0         8

The sines above 0.2 and the steady restarts are the same in count, and run
by run (compared with a script outside the tree on the rules' outcomes for
each run: no run at 0.03 or 0.1 that passes under ``raised`` fails under
``taken``, none the other way, and no run's count of steady restarts
differs). Of the 80,640 passes after the 64th snapshot from reset, 8
restart, as before.

On a planar 8 x 8 array (``model/restart_trials.py``'s ``Planar``),
``python3 model/restart_trials.py --rules raised,taken --seeds 1001-1040
--amplitudes 0.3,0.4,0.5 --planar --jobs 6`` at a4ab830:

::

   rule                 stretch  runs  >5% @64  >5% @150  sine>0.2  not PD  restarts
   raised               zeros     240        0         0         0       0         0
   raised               noise     240        0         0         0       0         0
   raised               new       240        0         0         0       0         0
   raised               reset     240        2         0         0       0         0
   taken                zeros     240        0         0         0       0         0
   taken                noise     240        0         0         0       0         0
   taken                new       240        0         0         0       0         0
   taken                reset     240        2         0         0       0         0

From reset, without a stretch, 14 of the 480 fresh linear-array scenes
(seeds 61 to 140) end with a sine above 0.2 and 2 of the 240 planar ones
end their 64th snapshot above 5%, under either rule; these stay open.

The tests that fail before the mend
-----------------------------------

- ``make tracking`` adds seeds 61 to 140 at 0.3, 0.4 and 0.5 after another
  scene at both ``beta`` values, judged by the residual criterion and P's
  positive definiteness (``--limit 1``): 1,410 returning runs. At 48c82e3
  all pass (7 min 56 s at ``TRACKING_JOBS=6``, beside the lane's layout);
  with ``model/arithmetic.py`` of 5924c11 the target fails at its first
  such runs, seeds 78 and 80 at 0.3 and ``beta`` = 0.97 (3 min 23 s).
- Run ``adapt`` adds three scenes after 300 snapshots of another scene and
  300 zero snapshots: seed 108 (0.4) at ``beta`` = 0.97 on lane 3 in its
  third phase, and seeds 60 and 112 (0.3) at 0.99 on lanes 0 and 1 in a
  fourth phase. ``model/gen_cases.py adapt`` with ``model/arithmetic.py`` of
  5924c11 stops with all three above 5% of their input energy over their
  last 16 reports (subbands 35, 40 and 41: 0.326, 0.085 and 0.138); with
  the new rule they end at 0.0008, 0.0015 and 0.0014, and the smallest
  eigenvalue of P is 0.010 or more. ``adapt`` grows from 716,237 to 899,370
  edges, and revision B's ``floor``, which repeats it, to 914,370. The
  search for these scenes (seeds 1 to 120 at 0.3 to 0.5, 300 snapshots of
  another scene, 300, 600 or 1,000 zero snapshots, with a script outside
  the tree, on the rules ``raised``, ``high4`` and ``taken``) found 58 of
  the 720 scenes after 300 zero snapshots, all at ``beta`` = 0.99, above 5%
  under every rule (up to 0.19): after so short a stretch P is not high,
  and the subband tracks the new scene at the pace of ``beta``. After 600
  and 1,000 zero snapshots no scene ends above 5% under ``taken``; under
  ``raised`` 3 and 2 do, and under ``high4`` seed 65 (0.5, ``beta`` =
  0.99) after 600. The specification claims recovery by the 64th snapshot
  only after 1,000 zero snapshots.
- The faults run still restarts 36 of its 242 passes at ``beta`` = 0.625
  (counted in the model), and its expected reports change.

The bench and CI on the RTL
---------------------------

``signoff run -j 3`` (revision B) and ``-j 4`` (revision A) ``--only
lock,design,bench`` at a4ab830, beside the lane's layout: ``ahm_lane`` 15 of
15 items (runs 158 s in all), ``ahm_lane_revb`` 15 of 15 (152 s),
``ahm_top`` 16 of 16 (151 s), ``ahm_top_revb`` 16 of 16 (162 s); 28.325 M
snapshots/s and 277 edges a snapshot. The first try stopped on the bench's
capacity (``axis_in.hex`` holds 132,464 entries, the bench took at most
131,072), which a4ab830 raises to 262,144.

``.ci/run`` on a clean clone of a4ab830 with an empty HOME, beside the
lane's layout: passed in 39 min 0 s (was 16 min at the release, with the
smaller ``adapt``). Its mutant runs: lane 30 of 30 and 19 of 20 in control
(survivor: ``init_every`` held at 1 in the control's initialisation
matrix enable); top 28 of 30 and 17 of 20 (survivors: bit 0 of a weight
array's ``row_index[8]`` held at 0 in the projection read; the ingress's
``held[lane] != 0`` inverted in ``lane_wake``; in the gain unit
``gain_rank[2] == 0`` held at 0 in the capture of ``gain_hold``, and the
matrix update's ``matrix_step == 3`` condition held true for
``tree_extra``; a condition of the control's projected flags inverted).
Coverage: lane 99.67% of lines and 99.22% of branches, top 99.80% and
99.55%; the clamp of ``d`` (``ahm_gain_unit.sv`` lines 315 and 316) and
one branch of the weight array stay uncovered.

The layout
----------

``make signoff`` at 48c82e3 in the main checkout, with ``build/`` linked to
an empty folder, started 04:15 on 2026-12-31 (``build/wall_times.tsv``):

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis (lane and top side by side)
     - 9 min
     - 
   * - lane layout and views (10 threads)
     - 2 h 34 min, beside the bench, CI and trial runs of this record, and
       a trial top layout that was stopped when the lane's detailed routing
       reached 27 GB
     - detailed routing 1 h 20 min, 0 violations, peak 29.5 GB; the setup
       stage read +13.5 ps at SS and +3.1 ps of hold at FF and made no
       swap
   * - lane sign-off, by hand (``signoff run -j 6 signoff/ahm_lane.toml
       --record``), 07:06 to 08:20
     - 1 h 14 min
     - SIGNOFF PASS, 28 checks: setup +13.5 ps at SS, hold +3.4 ps at FF,
       clock-pin slew 44.8 ps at TT, port-register skew 15.9 ps, 79,884
       logic cells, IR 0.56%, mutants 30 of 30 and 19 of 20 (survivor
       ``init_every`` held at 1), coverage 99.67% / 99.22%
   * - revision B's lane ECO (6 threads), from 06:59
     - unfinished
     - edit step done at 07:12; routing waited for free memory and was
       running at 09:56
   * - top layout (8 threads), from 06:59
     - unfinished
     - detailed routing 0 violations (09:31); ECO in the flow's mode: hold
       -16.9 ps at FF and setup +2.1 ps before its edits, 297 cells new or
       changed (24 threshold swaps), 541 nets to route; its routing was
       running at 09:56

The orchestrating ``make signoff`` was stopped at 07:06 so that the lane's
sign-off could start at once (it would have waited for revision B's ECO);
the two stages then running went on alone. Revision B's equivalence and
sign-off, the top's clock, setup and final stages and its sign-off,
revision B's top, the own checks and the hand-offs did not run before the
session's end. The hold of -16.9 ps that the top's ECO read in the flow's
mode includes the scan inputs that the func-mode ECO of c9863a6 did not
see; its first swap took a column input store's scan input from -12.4 to
-4.2 ps.

A second ``make signoff`` of the same RTL, from an empty build folder on
another machine, did not finish either (:doc:`high_p_rebuild`).
