Quiet subband and the bound on P
================================

``make tracking`` at b9d05b6 failed on its second run. Subband 0 took 400
snapshots of signal at ``beta`` = 0.97, then 1,000 zero snapshots, then
signal again. A zero snapshot gives ``y`` = 0, so ``g`` = 0 and the matrix
update only multiplies P by ``inv_beta``. Every part of P saturated within
about 430 passes and P was left indefinite. When signal returned the
denominator stayed at or below 0, so ``E`` = 0, every gain saturated and the
weights were lost::

      1400       0.0283     0.0463     0.0283
      1401       0.1728     0.1768     0.1188
      1410       0.9998     1.9378     0.1270
      1800       0.9963     1.9075     0.0306
   column norms [11.294, 11.175, 11.314, 11.314], exponent range 0 to 31
   FAIL: largest principal angle sine 0.9963 above 0.2

The same happens at the reset value of ``beta`` (0.99), only later, and when
the quiet stretch carries noise alone (0.01) instead of zeros, because P
then tends to ``(1 - beta) / sigma^2``, about 300, beyond the range of P.

Fix
---

A pass that starts with a diagonal part of P outside [0, 2^27) scales by
1.0 instead of ``inv_beta`` (specification, Bound on P). The gain unit
keeps the OR of bits 31 to 27 of the four diagonal registers in one flop
(``matrix_hold``), which follows the diagonal until the matrix update starts
and is frozen while the update runs, and a 16-bit select puts 0x4000 in place of ``inv_beta`` ahead of the Booth encoder of
the scale. The matrix update runs from pass edge 23 to 135, outside the
turnaround loop, so the pass stays at 277 edges.

Model runs
----------

``make tracking`` runs the quiet scene for seeds 11 to 15. The figures are
the largest principal angle sine at snapshot 1,800 (400 for the runs without
a quiet stretch), before the change (b9d05b6) and after it, with the
double-precision recursion beside them.

.. list-table::
   :header-rows: 1

   * - seed
     - run
     - before
     - after
     - double precision
   * - 11 to 15
     - no quiet stretch, ``beta`` 0.99
     - 0.0160 to 0.0326
     - unchanged
     - 0.0160 to 0.0327
   * - 11 to 15
     - no quiet stretch, ``beta`` 0.97
     - 0.0277 to 0.0553
     - unchanged
     - 0.0278 to 0.0553
   * - 11
     - quiet, 0.97
     - 0.9963
     - 0.0306
     - 0.0306
   * - 12
     - quiet, 0.97
     - 0.9999
     - 0.0457
     - 0.0457
   * - 13
     - quiet, 0.97
     - 0.9944
     - 0.0513
     - 0.0512
   * - 14
     - quiet, 0.97
     - 0.9997
     - 0.0296
     - 0.0296
   * - 15
     - quiet, 0.97
     - 0.9999
     - 0.0296
     - 0.0296
   * - 11
     - quiet, 0.99
     - 0.9965
     - 0.0174
     - 0.0174
   * - 12
     - quiet, 0.99
     - 0.9998
     - 0.0279
     - 0.0280
   * - 13
     - quiet, 0.99
     - 0.9998
     - 0.0297
     - 0.0298
   * - 14
     - quiet, 0.99
     - 0.9997
     - 0.0156
     - 0.0156
   * - 15
     - quiet, 0.99
     - 1.0000
     - 0.0177
     - 0.0177
   * - 11 to 15
     - noise alone in the quiet stretch, 0.97
     - 0.9917 to 0.9986
     - 0.0296 to 0.0512
     - the same

Before the change every quiet run left P indefinite (smallest eigenvalue
-643.5 in each). After it, the largest diagonal part of P stays between
8.0 and 8.25 and the smallest eigenvalue at or above 0.031 in every run.

Choice of the ceiling
---------------------

The ceiling has to sit above the P that a weak scene needs, and low enough
that ``d`` and the gains of a scene returning after the stretch stay in
range. The tracking runs were repeated for seeds 11 to 15 at both ``beta``
values with three ceilings, on the weak scene (amplitude 0.03) without a
quiet stretch and on the quiet scene at amplitudes 0.03, 0.1, 0.3, 0.5 and
0.7. Each cell gives the number of failing runs, out of ten for each
amplitude.

.. list-table::
   :header-rows: 1

   * - ceiling
     - amplitude 0.03, no quiet stretch
     - quiet scene, amplitude 0.03 to 0.5
     - quiet scene, amplitude 0.7
   * - 2^26
     - 2 (0.358 and 0.426, against 0.180 and 0.160 in double precision)
     - 0
     - 0
   * - 2^27
     - 0 (worst 0.175)
     - 0
     - 1 (seed 14 at 0.97)
   * - 2^28
     - 0 (worst 0.180)
     - 4 (one each at 0.3 and 0.5, at both ``beta`` values)
     - 6

At 2^26 the ceiling holds P below what the weak scene needs and forgetting
stops early, so the weights settle on a worse subspace. At 2^28 the first
snapshots after the stretch carry ``d`` past 2^32, or clip a gain, and P is
left indefinite as before. Of the three, only 2^27 passes both ends up to
amplitude 0.5. Amplitude is the RMS of the scene at each element as a
fraction of full scale, so 0.5 is 6 dB below full scale.

The runs used ``model/tracking.py`` with the model's ceiling constant
changed in a scratch script; only 2^27 is committed.

RTL runs
--------

The ``adapt`` run now has 64 snapshots of signal before and after the
quiet stretch, and its generator checks that P is held at the ceiling at
the end of the stretch and that E, the residual energy and the weights
return. The RTL matches the model bit for bit (``signoff run`` of both
levels with ``--only design,bench,coverage,mutants`` at a7f4972). The gain
unit of b9d05b6 fails the new run at the first report after the stretch::

   fail run/test=adapt: BENCH FAIL m_axis beat 1116: expected
   4000790000006989 at edge 303046, seen 4000600000006989 at edge 303046

that is, E = 0 where the model gives 25. Generic Yosys synthesis of the
gain unit alone gives one flop more (``matrix_hold``) and 31 other cells
more after ``synth`` (69,861 cells to 69,893).

Not run
-------

The lane was not synthesised or laid out again, so the routed lane and the
top's views predate this change. The tracking figures come from the model,
to which the bench holds the RTL bit for bit.
