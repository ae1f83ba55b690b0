Returning scenes with a first d from 1.0 to 2.0
===============================================

The restart rule of 97b2a27 (:doc:`quiet_return`) restarted a subband on a
held P only where the returning snapshot's ``d`` was 2.0 or more. A scene
whose first snapshot met the held P with ``d`` from 1.0 to 2.0 (``E`` =
24) took the held P's gain, near 1.0, against the large residual of the old
weights. Where the gain was clipped, P restarted but W took the clipped
gain; where it was not, P was updated at scale 1.0. Either way P was no
longer held after that pass, so the held-P test did not fire again while
the grown columns were still there. Where noise alone had left P just
below its ceiling, the held-P test did not fire at all.

The fault
---------

``model/tracking.py`` at 5885859, ``--beta 0x7EB8 --inv-beta 0x40A5
--amplitude 0.5 --quiet-after 0 --quiet 1000 --snapshots 1400``, with
``--seed 37``, and with ``--quiet-noise 0.01`` and ``--seed 54`` or
``--seed 49``: FAIL, largest principal angle sine 0.7197, 0.3030 and
0.2272 after 400 snapshots of the scene; the same scenes from reset pass at
0.046, 0.009 and 0.012. Traced with the model (``model/restart_trials.py``
reproduces the rule as ``former``): seed 49's first returning snapshot had
``y^H P y`` = 0.82 on P at 7.74 to 7.99 on its diagonal (below the
ceiling, so not held) and a clipped gain: P restarted and W took the gain,
which grew the columns to norms of 1.3 to 4.9; seed 31 at ``beta`` = 0.99 after noise alone met P at 4.4 (below the
ceiling, not held) with ``y^H P y`` = 0.76 and a gain of 0.73, which grew a
column to 2.8.

Rules tried
-----------

Each rule was tried in the model before the RTL changed
(``model/restart_trials.py``, which carries every rule below; ``former`` is
the rule of 97b2a27 and ``taken`` the one that landed at c9863a6; from
48c82e3 on the script names the latter ``raised`` and ``taken`` is the
rule of 48c82e3). A run
starts from reset and sends nothing (reset), 1,000 zero snapshots (zeros),
1,000 snapshots of noise alone at RMS 0.01 (noise), or 400 snapshots of
another scene and 1,000 zero snapshots (new); then 400 snapshots of the
scene, at ``beta`` = 0.97 and 0.99. The columns count the runs whose
residual energy over snapshots 49 to 64 of the scene is above 5% of their
input energy (run ``adapt``'s criterion), those above it over snapshots
136 to 150, those whose largest sine after 400 snapshots is above 0.2,
those with P not positive definite, and the restarts after the 64th
snapshot of the scene.

``python3 model/restart_trials.py --rules former,held-e24,clip-w,held-e24-clip-w,any4-e24,any4-loud,all4-loud,all4-loud-0.375,all4-loud-clip-any4,taken --seeds 11-60 --amplitudes 0.3,0.4,0.5  --jobs 4`` (the script as committed with this record, on the model of c9863a6, which no later commit changes):

::

   rule                 stretch  runs  >5% @64  >5% @150  sine>0.2  not PD  restarts
   former               zeros     300       10         6         1       0         0
   former               noise     300       15         8         2       0         0
   former               new       300       11         3         0       0         0
   former               reset     300        0         0         0       0         1
   held-e24             zeros     300        0         0         0       0         3
   held-e24             noise     300        3         1         1       0         3
   held-e24             new       300        0         0         0       0         3
   held-e24             reset     300        0         0         0       0         1
   clip-w               zeros     300        2         2         0       0         0
   clip-w               noise     300        4         2         0       0         0
   clip-w               new       300        8         1         0       0         0
   clip-w               reset     300        0         1         0       0         1
   held-e24-clip-w      zeros     300        0         0         1       0         4
   held-e24-clip-w      noise     300        1         0         1       0         4
   held-e24-clip-w      new       300        0         0         1       0         4
   held-e24-clip-w      reset     300        0         0         0       0         1
   any4-e24             zeros     300        1         2         3       0        13
   any4-e24             noise     300        1         2         3       0        13
   any4-e24             new       300        1         2         3       0        13
   any4-e24             reset     300        0         3         2       0        11
   any4-loud            zeros     300        0         0         0       0         0
   any4-loud            noise     300        1         0         0       0         0
   any4-loud            new       300        0         0         0       0         0
   any4-loud            reset     300        0         0         0       0         1
   all4-loud            zeros     300        0         0         0       0         0
   all4-loud            noise     300        1         0         0       0         0
   all4-loud            new       300        0         0         0       0         0
   all4-loud            reset     300        0         0         0       0         1
   all4-loud-0.375      zeros     300        0         0         0       0         0
   all4-loud-0.375      noise     300        0         0         0       0         0
   all4-loud-0.375      new       300        0         0         0       0         0
   all4-loud-0.375      reset     300        0         0         0       0         1
   all4-loud-clip-any4  zeros     300        0         0         0       0         0
   all4-loud-clip-any4  noise     300        0         0         0       0         0
   all4-loud-clip-any4  new       300        0         0         0       0         0
   all4-loud-clip-any4  reset     300        0         1         0       0         1
   taken                zeros     300        0         0         0       0         0
   taken                noise     300        0         0         0       0         0
   taken                new       300        0         0         0       0         0
   taken                reset     300        0         0         0       0         1


At amplitudes 0.03 and 0.1 the criterion of 5% does not apply (the noise
alone is more than 5% of a scene of 0.03); the runs there count the sines
above 0.2 and the restarts in steady tracking.

``python3 model/restart_trials.py --rules former,held-e24,all4-loud,all4-loud-0.375,all4-loud-clip-any4,taken --seeds 11-70 --amplitudes 0.03,0.1  --jobs 4`` (the script as committed with this record, on the model of c9863a6, which no later commit changes):

::

   rule                 stretch  runs  >5% @64  >5% @150  sine>0.2  not PD  restarts
   former               zeros     240      154       120         8       0         3
   former               noise     240      137       120         8       0         4
   former               new       240      131       120        10       0         3
   former               reset     240      158       120         9       0         6
   held-e24             zeros     240      164       120        40       0       206
   held-e24             noise     240      157       120        42       0       218
   held-e24             new       240      160       120        41       0       211
   held-e24             reset     240      158       120        41       0       210
   all4-loud            zeros     240      170       120         8       0         6
   all4-loud            noise     240      170       120         8       0         6
   all4-loud            new       240      168       120        10       0         7
   all4-loud            reset     240      158       120         9       0         8
   all4-loud-0.375      zeros     240      170       120         9       0        15
   all4-loud-0.375      noise     240      169       120         9       0        12
   all4-loud-0.375      new       240      167       120        10       0        13
   all4-loud-0.375      reset     240      158       120         9       0        30
   all4-loud-clip-any4  zeros     240      170       120         8       0         7
   all4-loud-clip-any4  noise     240      170       120         9       0        10
   all4-loud-clip-any4  new       240      168       120        10       0         8
   all4-loud-clip-any4  reset     240      158       120         9       0         8
   taken                zeros     240      170       120         8       0         7
   taken                noise     240      170       120         8       0         7
   taken                new       240      168       120        10       0         7
   taken                reset     240      158       120         9       0         8


The rules in words:

- ``held-e24``: a snapshot with ``d`` of 1.0 or more on a held P restarts.
- ``clip-w``, ``held-e24-clip-w``: as ``former`` and ``held-e24``, and a
  clipped gain restarts W with P on any P.
- ``any4-e24``, ``any4-loud``: a snapshot with ``d`` of 1.0 or more, or with
  ``y^H P y`` of 0.5 or more, restarts where any diagonal part of P is 4.0
  or more.
- ``all4-loud``: as ``former``, and a snapshot with ``y^H P y`` of 0.5 or
  more restarts where every diagonal part of P is 4.0 or more (P raised);
  ``all4-loud-0.375`` the same at 0.375.
- ``all4-loud-clip-any4``: as ``all4-loud``, and a clipped gain restarts W
  with P where any diagonal part is 4.0 or more.
- ``taken``: as ``all4-loud``, and a clipped gain restarts W with P where P
  is held.

A restart in steady tracking of a weak scene costs the scene: at amplitude
0.03 and ``beta`` = 0.97 the weakest direction of P reaches its ceiling,
``y^H P y`` has a long tail, and a scene restarted late in the run does
not converge again within it. The rules that test ``d`` of 1.0 or more on a
held P, or ``y^H P y`` at 0.375, or that restart W on a clipped gain on a P
that is only raised, lose such scenes (table above; ``any4-e24`` and
``any4-loud`` were not run at these amplitudes). ``taken`` ends with as many
sines above 0.2 as ``former`` in each stretch, with 29 restarts in steady
tracking against 16.

Beyond the seeds of the target
------------------------------

``python3 model/restart_trials.py --rules former,taken --seeds 61-140 --amplitudes 0.3,0.4,0.5  --jobs 4``:

::

   rule                 stretch  runs  >5% @64  >5% @150  sine>0.2  not PD  restarts
   former               zeros     480       21        10        18       0         1
   former               noise     480       22         8        17       0         1
   former               new       480       31        15        19       0         1
   former               reset     480        0         0        14       0         1
   taken                zeros     480        0         0        15       0         1
   taken                noise     480        0         0        15       0         1
   taken                new       480        9         4        16       0         1
   taken                reset     480        0         0        14       0         1

``python3 model/restart_trials.py --rules former,taken --seeds 1001-1040 --amplitudes 0.3,0.4,0.5 --planar --jobs 4``:

::

   rule                 stretch  runs  >5% @64  >5% @150  sine>0.2  not PD  restarts
   former               zeros     240        5         3         1       0         0
   former               noise     240        8         5         1       0         0
   former               new       240        9         5         2       0         0
   former               reset     240        2         0         0       0         0
   taken                zeros     240        0         0         0       0         0
   taken                noise     240        0         0         0       0         0
   taken                new       240        0         0         0       0         0
   taken                reset     240        2         0         0       0         0


On fresh seeds 61 to 140 the rule taken leaves no scene after zero
snapshots or noise alone above 5% by its 64th snapshot, and leaves 9 of 480
scenes after another scene above it (31 under ``former``); on a planar
8 x 8 array (seeds 1001 to 1040) none of 720 returning scenes. From reset,
without a stretch, 14 of the 480 fresh scenes end with a sine above 0.2 and
2 of the 240 planar scenes end their 64th snapshot above 5%, under either
rule. The README of c9863a6 did not list them; the nine after another scene
are mended at 48c82e3 (:doc:`returning_after_scene`), and the scenes from
reset are listed as open in the README from that record on.

Tests that fail before the mend
-------------------------------

``make tracking`` at c9863a6 runs seeds 11 to 60 at amplitudes 0.3, 0.4 and
0.5 with ``--residual-limit 0.05``, and seeds 11 to 15 at 0.03, at both
``beta`` values, after each of the three stretches: 930 returning runs side
by side, all passing (2 min 0 s at ``TRACKING_JOBS=14``). The same target
with ``model/arithmetic.py`` of 5885859 stops at its first failure (seed
28, amplitude 0.5, ``beta`` = 0.97, from reset).

Run ``adapt`` adds six returning scenes (verification plan, Runs): at
``beta`` = 0.99 seed 37 (0.5) after 215 zero snapshots, seed 49 (0.5) after
150 of noise alone and seed 54 (0.3) after 170 zero snapshots; at 0.97 seed
37 (0.5) after 80 zero snapshots and seeds 54 and 49 (0.5) after 300 and 700
of noise alone. ``model/gen_cases.py adapt`` of c9863a6 with
``model/arithmetic.py`` of 5885859 stops with all six above 5% of their
input energy over the last 16 reports (1.54, 0.25, 0.070, 1.00, 6.43 and
5.09); at c9863a6 they end at 0.0022, 0.0004, 0.0013, 0.0022, 0.0032 and
0.0004, and the smallest eigenvalue of P is 0.0046 or more. Lane 7's probe
of a clipped gain on a raised P (not held) sits 10,429 LSB below the loud
bound (y = 1027), and restarts P alone. ``adapt`` grows from 505,388 to
716,237 edges; revision B's ``floor`` repeats it.

The bench on the RTL of c9863a6 to aea8e07 (``signoff run
signoff/ahm_lane.toml --only lock,design,bench``, the same for
``ahm_top.toml`` and ``ahm_lane_revb.toml``): lane 15 of 15 items, top 16 of
16, revision B's lane 15 of 15; the bench's runs took 92 to 97 s in all.

RTL
---

The gain unit adds ``matrix_raised`` beside ``matrix_hold`` (every diagonal
part at or above 2^26, frozen while the matrix update runs),
``denominator_loud`` (the clamped ``d`` against ``beta`` 2^9 + 2^23, one
edge after ``d`` is written; a ``d`` clamped to 1 is below the bound and one
clamped to 2^32 - 1 above it, as the unclamped sum is), and ``gain_hold``,
taken with the update decision. The gain is out of range also where
``matrix_raised && denominator_loud``, and ``weight_restart`` =
``overflow_restart || (update && clipped && gain_hold)``. The pass stays at
277 edges.
