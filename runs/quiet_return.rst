Loud scenes returning to a held P
=================================

At 5ff33b0 a subband that took 1,000 zero snapshots at ``beta`` = 0.97 and
then a scene of amplitude 0.3 (``Scene(np.random.default_rng(14),
amplitude=0.3, noise=0.01)``) was lost. P's diagonal was held at the
ceiling of 2^27. The first updates with that P grew the weight columns, so
``y^H P y`` passed 256 and ``d`` was clamped to 2^32 - 1 (1,053 before the
clamp at the fourth snapshot). The gain came out too large by the ratio of
the true ``d`` to the clamped one, ``P - g h^H`` was indefinite, and from
then on ``d`` = 1, ``E`` = 0 and every gain saturated. The RTL matched the
model bit for bit throughout.

The same model, run on seeds 11 to 15 with 1,000 quiet snapshots and 400 of
the scene (a run fails with a sine above 0.2 or P indefinite), gave these
failing runs out of five. Every failing run had P indefinite. Command:
``model/tracking.py`` of 3ce26de with ``model/arithmetic.py`` of 5ff33b0
(the restart count of ``tracking.py`` read as 0, since that model has no
restart), once for each seed, amplitude and ``beta`` (``--beta 0x7C29
--inv-beta 0x41FB`` or ``--beta 0x7EB8 --inv-beta 0x40A5``) and each of the
stretches ``--quiet-after 0 --quiet 1000 --snapshots 1400`` (reset, zeros),
the same with ``--quiet-noise 0.01``, ``--quiet-after 400 --quiet 1000
--snapshots 1800 --new-scene`` (another scene first) and the same without
``--new-scene``.

.. list-table::
   :header-rows: 1

   * - before the stretch, stretch, after it
     - beta
     - 0.03
     - 0.1
     - 0.2
     - 0.3
     - 0.4
     - 0.5
   * - reset, zeros, a scene
     - 0.97
     - 0
     - 0
     - 0
     - 1
     - 2
     - 3
   * - reset, zeros, a scene
     - 0.99
     - 0
     - 0
     - 0
     - 1
     - 1
     - 3
   * - reset, noise alone (0.01), a scene
     - 0.97
     - 0
     - 0
     - 0
     - 1
     - 2
     - 5
   * - reset, noise alone (0.01), a scene
     - 0.99
     - 0
     - 0
     - 0
     - 1
     - 2
     - 5
   * - 400 of another scene, zeros, a new scene
     - 0.97
     - 0
     - 0
     - 0
     - 1
     - 2
     - 3
   * - 400 of another scene, zeros, a new scene
     - 0.99
     - 0
     - 0
     - 0
     - 1
     - 1
     - 4
   * - 400 of the scene, zeros, the same scene
     - both
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

Fix
---

Four rules were tried in the model before the RTL changed, on the same
seeds.

#. P restarts where ``h`` or ``d`` would saturate or a gain part is clipped.
   P stayed positive definite, but 5 of the 80 runs at amplitude 0.4 and
   0.5 ended with a sine of 0.26 to 0.96. Their first passes after the
   stretch had grown the weight columns to norms of 2.5 to 8, after which
   ``e`` saturated at nearly every element.
#. As 1, and a snapshot with ``d`` of 2.0 or more on a held P restarts P
   too. Seeds 11 to 15 all passed, but seed 18 (noise alone, ``beta`` =
   0.99, amplitude 0.5) ended at 0.378. Its first snapshot projected weakly
   on the old weights (``|y|^2`` = 0.06), so ``d`` stayed below 2.0 and the
   held P gave a gain near 1.0 against a large residual. The restart came
   one snapshot later, after the weights had grown.
#. As 2 with ``d`` of 1.0 or more: subbands of amplitude 0.03 restarted in
   steady tracking, where the weakest direction of P reaches the ceiling,
   and ended at 0.57 to 0.95.
#. As 2, with W restarted as well wherever the gain is out of range. This
   landed (97b2a27). Restarting W on a clipped gain too was tried and
   dropped, because at ``beta`` = 0.625 the ``faults`` run then restarts on
   16 clipped gains in its first 242 passes, and its dead and live chains no
   longer separate.

The lane adds an overflow flop for ``h`` (OR of the eight sign-extension
checks) and one for ``d``, a clip flop over the four gain ranks, the
restart flop beside ``update``, a constant load of the initial P in the
matrix update's last step, and a Walsh value at the weight array's
saturation. The pass stays at 277 edges.

Model runs
----------

The same sweep at 3ce26de (its own ``model/arithmetic.py``), on seeds 11 to
20 and amplitudes 0.03, 0.1 to 0.6, 560 runs: every one of the 480 runs
from 0.03 to 0.5 passes, with P positive definite (smallest eigenvalue
0.001256) and the largest sine 0.1801. At 0.6, 2 of the 80 runs end above
0.2 (0.2227 and 0.2603, seeds 20 and 19, ``beta`` = 0.99, after zeros and
after noise alone from reset), with P positive definite.

``make tracking`` at 3ce26de (1 min 41 s) runs seeds 11 to 15 at amplitudes
0.03 and 0.3 to 0.5, at both ``beta`` values, after 1,000 zero snapshots
from reset, after 1,000 of noise alone and after 400 of another scene and
1,000 zero snapshots. All 132 runs of the target pass, the largest sine is
0.1801 (amplitude 0.03, ``beta`` = 0.97) and the smallest eigenvalue of P
is 0.001256. The target at 3ce26de with ``model/arithmetic.py`` of 5ff33b0
(as above) fails at its 27th run (seed 11, amplitude 0.4, another scene,
``beta`` = 0.97, smallest eigenvalue -643.5).

Run ``adapt`` adds the returning scenes at the ports (verification plan,
Runs). ``model/gen_cases.py adapt`` at 3ce26de with ``model/arithmetic.py``
of 5ff33b0 (the generator's checks of the restart itself, which that model
cannot meet, made to print instead of stopping) stops at subband 16:
residual 8,107,538,771 against an input energy of 421,596,155, smallest
eigenvalue of P -643.5. At 3ce26de (``model/gen_cases.py``, every case) the residual of the last 16
reports is 0.06% to 1.84% of the input energy and the smallest eigenvalue
of P 0.0036 or more, and the generator wrote every committed case again
byte for byte. The bench on the
RTL passes every run at 3ce26de (CI's ``make ci``: ``signoff run -j 4
signoff/ahm_top.toml --only lock,design,bench,coverage,mutants``, bench 16
of 16 items, and the lane's, 15 of 15).

The range of ``h``
------------------

No input can make a part of ``h`` pass its range without ``d`` passing
its own, or without P being held at its ceiling with ``d`` of 2.0 or more,
so the ``h`` flag never decides a restart alone. While P is positive
semidefinite with every diagonal part below the ceiling of 8.0 (2^27 at
2^-24), its largest eigenvalue is below its trace, 32, and ``|h|^2 = y^H
P^2 y <= 32 y^H P y``. A part of ``h`` at its range, 128 (2^31 at 2^-24),
needs ``y^H P y`` of 512 or more. Saturating a part ``128 + t`` of ``h``
takes at most ``8 t`` from ``y^H h`` (each part of ``y`` is at most 8.0,
2^15 at 2^-12), and ``(128 + t)^2 / 32 - 8 t = 512 + t^2 / 32``, so the
sum that ``d`` is built from stays above 256 (2^32 at 2^-24), where ``d``
saturates. With P held at its ceiling, ``d`` of 2.0 or more restarts the
subband in any case, and below 2.0 ``|h|^2`` is at most about 2 x 33. So
the mutant that holds one part's flag at 0 (``h_clipped``) survives every
input that keeps P positive semidefinite; the flag stays, as the
specification's rule for a gain out of range. No case drives ``h`` past
its range.
