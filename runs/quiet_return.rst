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

The same model at 5ff33b0, run on seeds 11 to 15 with 1,000 quiet snapshots
and 400 of the scene (a run fails with a sine above 0.2 or P indefinite),
gave these failing runs out of five:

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
   * - 400 of another scene, zeros, a new scene
     - 0.97
     - 0
     - 0
     - 0
     - 0
     - 0
     - 2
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

A sweep of the model outside the tree (seeds 11 to 20, both ``beta``
values, 1,000 quiet snapshots and 400 of the scene) gave P positive
definite in every run from amplitude 0.03 to 0.6. The sine stayed within
0.2 in every run from 0.03 to 0.5 except one, 400 of another scene at
amplitude 0.03 and ``beta`` = 0.99 (seed 16), which ends at 0.422 with no
restart and gives the same figure at 5ff33b0. At 0.6 it missed in four runs
(0.15 to 0.26).

``make tracking`` at 0417b24 runs seeds 11 to 15 at amplitudes 0.03 and 0.3
to 0.5, at both ``beta`` values, after 1,000 zero snapshots from reset,
after 1,000 of noise alone and after 400 of another scene and 1,000 zero
snapshots. All 132 runs of the target pass, the largest sine is 0.180
(amplitude 0.03, ``beta`` = 0.97) and the smallest eigenvalue of P is 0.00126. The model of
5ff33b0, run through the target as it stood at 97b2a27 (before amplitude
0.03 was added), fails at its 21st run (seed 11, amplitude 0.4, another
scene, ``beta`` = 0.97, smallest eigenvalue -643.5).

Run ``adapt`` adds the returning scenes at the ports (verification plan,
Runs). With the model of 5ff33b0 its generator stops at subband 16:
residual 8,107,538,771 against an input energy of 421,596,155, P
indefinite. At 0417b24 the residual of the last 16 reports is 0.06% to
1.84% of the input energy and the smallest eigenvalue 0.0036 or more. The
top's bench on the RTL passes every run (``signoff run signoff/ahm_top.toml
--only lock,design,bench`` at 0417b24, 16 of 16 items).

Not checked
-----------

No case drives a part of ``h`` past its range. With P below its ceiling
that needs ``y`` near full scale in every rank together with a P close to
rank one, which no stimulus here reaches, so the ``h`` flag is checked by
reading alone.
