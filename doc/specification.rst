Inlay-AHM specification
=======================

Inlay-AHM tracks the rank-4 dominant subspace of a 64-element receive array for
up to 64 uplink subbands of a 100 MHz carrier, by projection-approximation
subspace tracking (PAST). From the tracked weights and the residual of each
snapshot it flags dead or noisy receive chains. It is one ASAP7 block at
983.04 MHz: a shared top, ``ahm_top``, and eight identical hardened lane
partitions, ``ahm_lane``, with twelve SRAM macros in each lane.

The ports, registers, report formats and the outcome of every collision at the
ports are in :doc:`interface`, and the floorplan, clocking and power plan in
:doc:`floorplan`. This document gives the arithmetic, the structure and the
lane schedule that fixes the cycle of every report.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - value
   * - top level
     - ``ahm_top``
     - lanes placed as hardened blocks ``u_lane0`` to ``u_lane7``
   * - lane partition
     - ``ahm_lane``
     - one hardened block, placed eight times
   * - main clock
     - ``clk``
     - 1017.25 ps (983.04 MHz) in ``func``, 10 ns in ``shift``
   * - APB clock
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - main reset
     - ``rst_n``
     - active low, asserted asynchronously, released through three flops on
       ``clk``
   * - APB reset
     - ``presetn``
     - active low, asserted asynchronously, released through three flops on
       ``pclk``
   * - modes
     - ``func``, ``shift``
     - ``shift`` has ``scan_en`` at 1 and both clocks at 100 MHz
   * - sizing parameter
     - ``RANKS_PER_CYCLE``
     - 1, in ``ahm_pkg``

Behind the synchronisers every flop has a synchronous reset or none, because
the kit's scan flop has no reset pin.

Data flow
---------

A snapshot enters on ``s_axis`` and is steered to lane ``subband mod 8``,
which writes it into its snapshot ring. The lane runs one pass for each
snapshot. A pass streams the 64 element rows of the snapshot's subband through
read, residual, update and write-back, and in the same stream projects the
next snapshot in the ring onto the updated weights. The gain unit turns that
projection into the gain of the next pass. Each pass leaves one snapshot
report. A close token makes every lane sweep its health accumulators out to the
merge, which compares the sums of the eight lanes with the thresholds and
keeps one fault counter for each chain.

Arithmetic
----------

Every value is a two's complement integer with the scale below. Complex values
have an I and a Q part of the same width. ``rnd``, ``sat`` and ``usat`` are
defined in :doc:`interface`. Products and sums are exact unless a step says
otherwise.

.. list-table::
   :header-rows: 1

   * - quantity
     - width of each part
     - scale
   * - element sample ``x_i``
     - 16
     - 2^-15
   * - weight ``W_ir``
     - 16
     - 2^-15
   * - projection ``y_r``
     - 16
     - 2^-12
   * - residual ``e_i``
     - 16
     - 2^-15
   * - inverse correlation ``P_rc``
     - 32
     - 2^-24
   * - ``h_r``
     - 32
     - 2^-24
   * - denominator ``d``
     - 32, unsigned, real
     - 2^-24
   * - reciprocal mantissa ``q``
     - 16, unsigned
     - 2^-15
   * - gain ``g_r``
     - 16
     - 2^-15
   * - ``beta``
     - 16, unsigned
     - 2^-15
   * - ``inv_beta``
     - 16, unsigned
     - 2^-14

*i* runs over the 64 elements and *r*, *c* over the four ranks.

Projection.
   ``a_r = sum_i conj(W_ir) x_i``, that is
   ``aI_r = sum_i (WI_ir xI_i + WQ_ir xQ_i)`` and
   ``aQ_r = sum_i (WI_ir xQ_i - WQ_ir xI_i)``.
   ``y_r = sat(rnd(a_r, 18), 16)`` in each part.

Residual.
   ``s_i = sum_r W_ir y_r``, that is ``sI_i = sum_r (WI yI - WQ yQ)`` and
   ``sQ_i = sum_r (WI yQ + WQ yI)``.
   ``e_i = sat(rnd(x_i * 2^12 - s_i, 12), 16)`` in each part.

Gain vector.
   P is Hermitian. The lane stores its upper triangle. ``P_cr = conj(P_rc)``
   and the diagonal is real.
   ``h_r = sat(rnd(sum_c P_rc y_c, 12), 32)`` in each part, where
   ``P_rc y_c`` is the full complex product.

Denominator.
   ``d = usat(beta * 2^9 + rnd(sum_r (yI_r hI_r + yQ_r hQ_r), 12), 32)``,
   and ``d = 1`` where that gives 0.

Reciprocal.
   ``E`` is the position of the leading one of ``d`` (0 to 31).
   ``m = floor(d * 2^(31 - E) / 2^16)``, so ``2^15 <= m < 2^16``.
   The seed is ``q0 = SEED[floor(m / 2^9) mod 64]`` with
   ``SEED[k] = floor((floor(2^23 / (129 + 2k)) + 1) / 2)``.
   One Newton step follows: ``t = m q0``, ``u = rnd(2^31 - t, 15)``,
   ``q = usat(rnd(q0 u, 15), 16)``.

Range of the gain.
   The gain is out of range when a part of ``h`` saturates, when the sum that
   gives ``d`` is 2^32 or more before ``usat``, when P is high (a diagonal
   part outside [0, 2^25), that is negative or 2.0 or more) and ``E`` is 25 or
   more, that is ``d`` is 2.0 or more, or when P is raised (every diagonal
   part at or above 2^26, 4.0) and ``rnd(sum_r (yI_r hI_r + yQ_r hQ_r), 12)``, the term that
   ``y^H P y`` adds to ``d``, is 2^23 (0.5) or more. The gain is clipped when a
   part of ``rnd(h_r q, E)`` lies outside the 16-bit range.

Update decision.
   ``update = adapt`` when the gain is in range, and 0 otherwise, in this
   revision (revision B: see The late change).

Restart.
   A pass with ``adapt`` = 1 and the gain out of range restarts its subband:
   ``W'`` and ``P'`` are the initial weights and P. A pass with ``update`` = 1
   and the gain clipped restarts P: ``P'`` is the initial P, and ``W'`` is
   given by the weight update where P was not held before the pass, and is
   the initial weights where it was.

Gain.
   ``g_r = sat(rnd(h_r q, E), 16)`` in each part, and ``g_r = 0`` when
   ``update`` is 0.

Weight update.
   ``W'_ir = sat(W_ir + rnd(e_i conj(g_r), 15), 16)`` in each part, with
   ``e conj(g) = (eI gI + eQ gQ, eQ gI - eI gQ)``. When ``update`` is 0 the gain
   is 0, so ``W' = W`` exactly unless the pass restarts the subband.

Matrix update.
   When ``update`` is 1, for ``r <= c``:
   ``v = P_rc - rnd(g_r conj(h_c), 15)`` and
   ``P'_rc = sat(rnd(v s, 14), 32)`` in each part. The scale ``s`` is
   ``inv_beta`` when every diagonal part ``P_rr`` before the update lies in
   [0, 2^27), and 2^14 (1.0) otherwise, which gives ``P' = v``. On the
   diagonal only the real part is computed and the imaginary part stays 0.
   When ``update`` is 0 and the pass does not restart, ``P' = P``.

Next projection.
   The projection of the next snapshot uses ``W'``.

Health.
   For each element, ``lev_i = floor(sum_r (WI'^2 + WQ'^2) / 2^8)`` and
   ``res_i = floor((eI_i^2 + eQ_i^2) / 2^8)``. The lane adds them to the
   element's leverage and residual sums with ``usat(., 32)``. The report's
   residual energy is ``sum_i res_i``.

Initial state.
   ``W_ir = ((-1)^popcount(i & r) * 4096, 0)``: four orthonormal Walsh
   columns. P is the identity (``2^24`` on the diagonal). The health sums are 0.

``beta``, ``inv_beta``, ``adapt`` and ``floor`` are sampled once for each
snapshot and kept with its gain (see Lane schedule).

Bound on P
----------

A snapshot without signal gives ``y`` = 0, so ``h`` = 0, ``g`` = 0 and
``v = P``, and scaling by ``inv_beta`` would raise P by ``1 / beta`` a pass.
A subband that receives only noise does much the same, because its P tends
to ``(1 - beta) / sigma^2``, which lies beyond the range of P for any usual
noise level. Unbounded, P saturates part by part and becomes indefinite,
the denominator then stays at or below 0, every gain saturates and the
weights do not recover when signal returns. The ceiling of 2^27 (8.0) on the
diagonal stops this. Once a diagonal part reaches it, the pass scales by 1.0
and forgetting pauses, so P is held rather than inflated. The test is made on
P before the update, so every part of P takes the same scale in one pass.

For ``beta`` > 0, P stays Hermitian and positive definite under this rule.
With ``h = P y``,
``d = beta + y^H P y`` and ``g = h / d`` in exact arithmetic,
``v = P - P y y^H P / d = beta (beta P^-1 + y y^H)^-1``, which is Hermitian
positive definite when P is, and so is ``v`` times either positive scale. The
lane stores the upper triangle and a real diagonal, so P is Hermitian
exactly. No diagonal part of ``v`` exceeds that of P, because
``g_r conj(h_r) = |h_r|^2 q 2^-E`` is not negative after rounding. A
diagonal part therefore stays below 2^27 times ``inv_beta`` (as a real
value, below 4), so below 2^29, and every off-diagonal part obeys
``|P_rc| <= sqrt(P_rr P_cc)``, so no part of P reaches the 32-bit limit and
the saturation of the matrix update is not taken. Rounding moves each part
by about one LSB a pass, far below the smallest eigenvalue of P in the
tracking runs (0.0012 or more, about 20,000 LSB, up to amplitude 0.5).

The exact form also needs ``h``, ``d`` and ``g`` inside their ranges. ``d``
saturates once ``y^H P y`` reaches 256 (2^32 at 2^-24), ``h`` once a part
reaches 128, and a gain part once it reaches 1.0, and each would leave P
indefinite. A pass whose ``h`` or ``d`` is out of range therefore takes no
gain and restarts the subband, and a pass whose gain is clipped restarts P,
and W too where P was held (Arithmetic, Restart), so ``P'`` is never formed
from a clamped value.

A scene that returns after a quiet stretch meets P at its ceiling, about
eight times the identity, and after noise alone P lies at or just below it.
After another scene, the zero snapshots raise P until one diagonal part
reaches the ceiling, while the parts along the old scene stay small. A
returning scene's first gains are then near 1.0 and grow the weight columns
several times over, after which ``e`` and the weights saturate and the
subband tracks again only after hundreds of snapshots, or not at all. Three
tests restart the subband from the initial W and P, as after an ``INIT``
(Arithmetic, Range of the gain and Restart): a snapshot with ``d`` of 2.0 or
more on a high P, any diagonal part of which is 2.0 or more; a snapshot with
``y^H P y`` of 0.5 or more on a raised P, every diagonal part of which is 4.0
or more, as after a quiet stretch or noise alone, so that a first ``d`` from
1.0 to 2.0 restarts too; and a clipped gain part on a held P, which restarts
W with P. The first two take no gain. After another scene the first
returning snapshot can meet P high but not raised with ``d`` from 1.0 to
2.0 and no part clipped; it takes its gain, which grows the columns, and the
next snapshot, whose ``d`` is then 2.0 or more on P still high, restarts the
subband. In steady
tracking at ``beta`` = 0.97 and 0.99 ``y^H P y`` stays well below 0.5, so
the restart is rare: in the model's runs of 400 snapshots from reset, seeds
11 to 70 at amplitudes 0.03 and 0.1 and both ``beta`` values, 8 of the
80,640 passes after the 64th snapshot restart, all at amplitude 0.03 and
``beta`` = 0.97. At a small ``beta`` the steady ``y^H P y`` nears
``(1 - beta) / beta`` a rank and P is held by the noise, so restarts are
frequent (36 of the 242 passes of the model's
``faults`` run, at ``beta`` = 0.625).

In the tracking runs of ``make tracking`` (four plane waves, RMS amplitude at
each element given as a fraction of full scale) scenes of amplitude 0.03 to
0.5 recover at both ``beta`` = 0.97 and 0.99 after 1,000 zero snapshots from
reset, after 1,000 snapshots of noise alone and after 400 snapshots of another
scene and 1,000 zero snapshots: with a largest principal angle sine of 0.2 or
less after 400 snapshots of the scene (seeds 11 to 15 at amplitude 0.03,
seeds 11 to 60 at 0.3, 0.4 and 0.5), and at 0.3 to 0.5 with a residual energy
of the 49th to 64th snapshots below 5% of their input energy, the criterion
of run ``adapt``. After another scene the same residual criterion holds on
seeds 61 to 140 at 0.3, 0.4 and 0.5 as well. A scene of amplitude 0.1 returns after 1,000 zero
snapshots. P stays positive definite in all of them. A lower ceiling of 2^26
holds P below what a scene of amplitude 0.03 needs.

Lane memories
-------------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents and word layout
   * - ``u_ring_lo``, ``u_ring_hi``
     - fakeregfile_64x64
     - snapshot ring of 4 slots; address ``slot * 16 + beat``; ``u_ring_lo``
       holds ``tdata[63:0]`` and ``u_ring_hi`` ``tdata[127:64]``
   * - ``u_pmat``
     - fakeregfile_64x64
     - P of local subband *s* at addresses ``8s`` to ``8s + 7``: word 0 holds
       ``P00`` in ``[31:0]`` and ``P11`` in ``[63:32]``, word 1 ``P22`` and
       ``P33``, words 2 to 7 ``P01``, ``P02``, ``P03``, ``P12``, ``P13``,
       ``P23`` with the real part in ``[31:0]``
   * - ``u_health``
     - fakeregfile_64x64
     - word *i*: leverage sum in ``[31:0]``, residual sum in ``[63:32]``
   * - ``u_wgt0`` to ``u_wgt7``
     - fakeregfile_128x64
     - weights of local subband *k*; word ``2i + p`` holds ranks ``2p`` and
       ``2p + 1`` of element *i*: ``[15:0]`` I and ``[31:16]`` Q of rank
       ``2p``, ``[47:32]`` and ``[63:48]`` of rank ``2p + 1``

Each macro sits behind ``ahm_sram_1r1w``, which registers the inputs and the
read data next to the macro. A read address given to the wrapper at edge *n*
returns its word from edge *n* + 3. The design never reads and writes one
address at one edge.

The pass and the turnaround
---------------------------

With ``RANKS_PER_CYCLE`` = 1 a pass issues one (element, rank) row an edge,
element by element and rank by rank within an element, 256 rows in all. The
residual of element *i* needs all four ranks, so the update of the element's
ranks follows its residual, and the write-back of a 64-bit word follows the
update of its second rank.

The projection of the next snapshot accumulates ``conj(W'_ir) x'_i`` over the
same stream. It reads the write-back data when the next snapshot has the same
subband, and otherwise reads that subband's own weight macro through its idle
read port. The four ranks of the projection complete on consecutive edges, so
the gain unit forms ``h = P y`` one column a rank as each ``y_c`` completes.

The turnaround is the number of edges in a pass period in which the weight
array issues no read. The closed loop that fills it starts at the update
multiply of the last row of one pass and ends when the new gain reaches the
update multipliers as the first row of the next pass arrives there.

.. list-table::
   :header-rows: 1

   * - loop segment
     - edges
   * - last row: update multiply, round, saturate
     - 3
   * - last row: projection multiply, final accumulate
     - 3
   * - ``h = P y``, the terms of ``y_0`` to ``y_2`` accumulated as each
       completes
     - 3
   * - denominator
     - 3
   * - reciprocal: normalise, seed table, one Newton step
     - 6
   * - gain ``g = h q``, shift by ``E``, round
     - 3
   * - register fan-out to the update multipliers
     - 1
   * - total
     - 22

The last row of one pass and the first row of the next are read 22 edges
apart, the 21 edges without a read and the edge of the last read itself, so
the loop between their update multiplies holds 22 register stages. The gain
takes the extra stage as a two-step shift by ``E``. A pass therefore occupies 256 + 21 = 277
edges, and with every lane busy the
block processes ``8 * 983.04e6 / 277`` = 28.39 M snapshots/s.

The gain unit holds P of the next snapshot's subband in registers. When the
subband repeats it takes the updated P of the current pass instead of reading
``u_pmat``.

Lane schedule
-------------

This section fixes the edge of every lane event seen at the ports. The lane
keeps, in arrival order, the committed snapshots whose update pass has not
started (at most four), a projected flag for each, at most one close token with
the number of snapshots ahead of it, and a set of pending initialisations.

.. list-table:: Lane timing constants
   :header-rows: 1

   * - name
     - edges
     - meaning
   * - ``COMMIT``
     - 4
     - a snapshot whose beat 15 the ingress forwards at edge *f* is queued
       for decisions at edges from *f* + 4
   * - ``TOKEN``
     - 4
     - a close token issued at edge *c* is queued for decisions at edges from
       *c* + 4, behind every snapshot queued by then
   * - ``CFG``
     - 2
     - a configuration write in force from edge *W* reaches the lane's own
       registers for decisions and sampling at edges from *W* + 2
   * - ``PASS``
     - 277
     - edges from a pass decision to the next decision
   * - ``REPORT``
     - 272
     - the report of an update pass decided at *t* enters the lane output
       queue at edge *t* + 272
   * - ``FREE``
     - 262
     - the ring slot of an update pass decided at *t* counts as a credit at
       the ingress from edge *t* + 262
   * - ``SAMPLE``
     - 260
     - the configuration of the snapshot projected by a pass decided at *t*
       is the lane's as seen at edge *t* + 260
   * - ``INIT``
     - 130
     - edges from an initialisation decision to the next decision
   * - ``START``
     - 2
     - the lane's first decision, an initialisation of every memory, is 2
       edges after the first edge at which the top can take a handshake after
       reset (edge *k* + 5 for ``rst_n`` rising between edges *k* - 1 and
       *k*)
   * - ``HEALTH_READ``
     - 3
     - a sweep word read at edge *e* enters the lane output queue at edge
       *e* + 3

When the lane's engine is free it decides at every edge, by the first rule that
applies, from the state seen before the edge:

#. An initialisation is pending: initialise the lowest pending local subband,
   or every subband if that was requested (after a reset, the health sums
   too). An initialisation of every subband also serves every single-subband
   request pending at its decision. Queued snapshots of an initialised subband
   lose their projected flag. The next decision is ``INIT`` edges later.
#. The close token has no snapshot ahead of it: sweep. The token is removed.
   From the edge after the decision, the sweep reads word *j* (0 to 63, in
   order) at the first edge at which the lane output queue's count plus the
   words read but not yet in the queue is below 4. Each word read is written
   back as 0 at the next edge. The next decision is at the edge after the
   64th word enters the queue.
#. The oldest snapshot is projected and the lane output queue holds fewer than
   four entries: run its update pass. Its token count falls by one if a token
   is queued. If the second snapshot is queued, the pass also projects it, and
   that snapshot is projected from ``PASS`` edges later. The report enters the
   queue ``REPORT`` edges after the decision and the credit returns ``FREE``
   edges after it.
#. The oldest snapshot is not projected: run a projection-only pass of it. It
   is projected from ``PASS`` edges later.

A snapshot that is not queued when the pass ahead of it starts needs a
projection-only pass of its own. A lone snapshot therefore takes two pass
periods, and a lane that always has its next snapshot queued runs one pass
every 277 edges.

The top's output side takes words from the lane output queue at the rate
given in :doc:`interface`. A full queue holds back update passes and sweeps,
never a pass in progress.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ingress
     - AXI4-Stream slave with a two-entry buffer; checks 16 beats a snapshot;
       steers each snapshot to its lane over the snapshot broadcast
   * - credit
     - a count of free ring slots for each lane
   * - window
     - counts symbols, issues close tokens to all lanes and holds the next
       close until the merge has the previous window
   * - merge
     - one lane's health sweep at a time into 64 x 2 sums; checks the chains,
       updates the fault counters and status, and reports
   * - output
     - a lane input queue for each lane, a column arbiter for each pair of
       lanes, the report and merge arbiters and the report queue
   * - registers and APB bridge
     - the registers in the ``clk`` domain, reached from APB through a
       request and acknowledge handshake

Lane ports
----------

Every lane port is registered on both sides of the boundary, except
``scan_en`` and the chain ports, which are buffered only.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - lane clock, ahead of the root gate
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, active low
   * - ``lane_wake``
     - in
     - 1
     - opens the root clock gate ahead of traffic
   * - ``snap_valid``
     - in
     - 1
     - a beat for this lane
   * - ``snap_data``
     - in
     - 128
     - the beat
   * - ``snap_beat``
     - in
     - 4
     - its beat number
   * - ``snap_subband``
     - in
     - 3
     - local subband, valid with beat 0
   * - ``snap_symbol``
     - in
     - 10
     - symbol, valid with beat 0
   * - ``snap_close``
     - in
     - 1
     - close token
   * - ``snap_credit``
     - out
     - 1
     - one ring slot freed
   * - ``cfg_beta``, ``cfg_inv_beta``
     - in
     - 16 each
     - ``BETA`` fields
   * - ``cfg_adapt``
     - in
     - 1
     - ``LANE_CFG[0]``
   * - ``cfg_floor``
     - in
     - 5
     - ``LANE_CFG[12:8]``, read by no logic in this revision
   * - ``cfg_init_valid``, ``cfg_init_all``, ``cfg_init_subband``
     - in
     - 1, 1, 3
     - initialisation request
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - lane output queue handshake
   * - ``out_kind``
     - out
     - 1
     - 0 report, 1 health word
   * - ``out_data``
     - out
     - 64
     - report (the subband field holds the local subband in ``[61:59]`` and
       0 in ``[58:56]``; the top fills in the lane) or health word
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan

``rst_n``, ``lane_wake``, ``snap_close`` and the ``cfg_`` ports are captured on
the lane's ungated clock, ahead of its root gate.

The two sides of the boundary share the lane timing constants as follows.

.. list-table:: Boundary timing
   :header-rows: 1

   * - signal
     - top
     - lane
   * - ``snap_*`` beat
     - broadcast register loads at the forwarding edge *f*
     - input register loads at *f* + 1; a beat 15 is queued for decisions
       from *f* + 4
   * - ``snap_close``
     - loads 1 at the issuing edge *c*, for one edge
     - captured at *c* + 1; queued for decisions from *c* + 4
   * - ``snap_credit``
     - input register loads at *t* + 260, credit count at *t* + 261, used by
       the ingress from edge *t* + 262
     - output register is 1 from edge *t* + 259 to *t* + 260 for the update
       pass decided at *t*
   * - ``cfg_*`` values
     - registers load at the write edge *W*
     - captured at *W* + 1, used from *W* + 2
   * - ``cfg_init_*``
     - loads 1 at the write edge *W*, for one edge
     - captured at *W* + 1; pending for decisions from *W* + 2
   * - ``rst_n``
     - driven from a flop that loads the synchronised reset, so it rises at
       edge *k* + 3 for ``rst_n`` rising between edges *k* - 1 and *k*
     - captured at *k* + 4; first decision at *k* + 5
   * - ``out_*``
     - lane input queue; ``out_ready`` is its registered not-full
     - lane output queue; ``out_valid`` is its registered not-empty; a word
       moves at an edge where both are high

Clocks, gating and scan
-----------------------

Each lane's root is one clock gate at the lane's clock pin. It opens for a
pending or running pass, sweep or initialisation, a queued snapshot or token,
a non-empty output queue, ``lane_wake``, reset and a configuration event.
``lane_wake`` is raised by the ingress while it holds a beat for the lane, two
edges before the beat reaches it. Every clock gate's test enable is
``scan_en``, so chains shift through gates.

At the top, the column queues run on the ungated clock, since a lane's word
moves at any edge where ``out_ready`` is high. The report path and the merge
share one gate, which is open in reset and while a column queue, the report
path or the merge holds a word. Its enable is formed from the queues' counts
and the busy flags of the report path and the merge, all registered, and not
from the lanes' ``out_valid``, which reaches the die centre too late for a
gate clocked near the root.

Scan chains 0 to 15 are the lanes' (lane *k*: chains 2k and 2k + 1), chain 16
holds the top's ``clk`` flops and chain 17 its ``pclk`` flops. No chain mixes
clocks, and only the synchroniser flops and the clock gate latches stay off the
chains.

The late change
---------------

Revision B skips the weight and matrix update of a snapshot whose denominator
is below ``2^floor`` (``d < 2^floor``, that is ``E < floor``), and still
reports its residual: ``update = adapt & (E >= floor)`` when the gain is in
range, and 0 otherwise. A restart of a gain out of range does not depend on
``floor``. ``floor`` already reaches every lane, ``E`` is a named register of
the reciprocal, and ``update`` already steers the gain clear, the matrix
forward and write-back, and the write enables.
