Inlay-AHM verification
======================

The reference model (``model/``) is bit-exact in its arithmetic and exact to
the edge at the ports. It writes the stimulus and the expected traces of each
testbench run into ``tests/cases/RUN/``. The self-checking testbench
(``tb/ahm_tb.sv``) drives ``ahm_top`` from those files, compares every
``m_axis`` beat and its edge, every change of ``irq`` and its edge, and the data,
error and completion edge of every APB access, and asserts the AXI4-Stream and
APB rules. The SRAM simulation models assert that no address is read and
written at one edge.

Time base
---------

Times are in picoseconds from zero. ``clk`` starts low and toggles every
``H`` ps, with ``H = round(500 * period_ns)`` from the bench's ``+period_ns``
(509 for 1.01725 ns), so ``clk`` edge *n* is at ``(2n - 1) H``. ``pclk`` starts
low and toggles every 5000 ps, so ``pclk`` edge *n* is at ``(2n - 1) 5000``.
The model writes its traces for ``H = 509``, and the bench fails a run whose
``H`` differs.

The bench changes ``clk``-domain inputs at falling edges of ``clk`` and APB
inputs at falling edges of ``pclk``. Both resets are low from time zero and
rise at the times given in ``params.hex``. Later reset pulses are listed in
``resets.hex`` at absolute times.

Case files
----------

Every file is read by ``$readmemh``, one word a line, most significant field
first.

.. list-table::
   :header-rows: 1

   * - file
     - word
     - fields
   * - ``params.hex``
     - 32 bits, 16 words
     - 0 beats in ``axis_in``, 1 runs in ``tready``, 2 APB accesses, 3 reset
       pulses, 4 expected ``m_axis`` beats, 5 expected ``irq`` changes,
       6 last edge of the run, 7 ``rst_n`` first release (ps), 8 ``presetn``
       first release (ps), 9 1 for the workload run, 10 and 11 first and last
       edge of phase 1, 12 and 13 of phase 2, 14 and 15 the start symbol
       (``[31:16]``) and end symbol (``[15:0]``) of phase 1 and of phase 2
   * - ``axis_in.hex``
     - 184 bits a beat
     - ``[183:152]`` earliest edge, ``[151:148]`` ``tlast``, ``[147:144]`` 0,
       ``[143:128]`` ``tuser``, ``[127:0]`` ``tdata``
   * - ``tready.hex``
     - 36 bits a run
     - ``[35:32]`` value of ``m_axis_tready``, ``[31:0]`` its length in edges,
       from edge 1; after the last run ``m_axis_tready`` stays 1
   * - ``apb_in.hex``
     - 80 bits an access
     - ``[79:48]`` earliest ``pclk`` edge of the setup phase, ``[47:44]`` 1 for
       a write, ``[43:32]`` ``paddr``, ``[31:0]`` ``pwdata``
   * - ``apb_exp.hex``
     - 72 bits an access
     - ``[71:40]`` ``pclk`` edge at which ``pready`` completes the access (0
       for an aborted access), ``[39:36]`` 1 to compare, 0 for an access
       aborted by ``presetn``, ``[35:32]`` ``pslverr``, ``[31:0]`` ``prdata``
       (compared for reads)
   * - ``resets.hex``
     - 68 bits a pulse
     - ``[67:64]`` 1 for ``rst_n``, 2 for ``presetn``, ``[63:32]`` fall time,
       ``[31:0]`` rise time (ps)
   * - ``m_axis_exp.hex``
     - 96 bits a beat
     - ``[95:64]`` edge of the handshake, ``[63:0]`` ``tdata``
   * - ``irq_exp.hex``
     - 36 bits a change
     - ``[35:32]`` new value, ``[31:0]`` the edge at which ``irq`` loads it

A file with no entries holds one line of zeros, and its count in
``params.hex`` is 0.

Beat *k* of ``axis_in`` is offered for the first edge *n* with *n* at least its
earliest edge and after the handshake of beat *k* - 1, and is held until its
handshake. While ``rst_n`` is low the bench drives ``s_axis_tvalid`` low, and
offers the same beat again once ``rst_n`` is high.

APB access *k* has its setup edge at the first ``pclk`` edge at or after its
earliest edge and after the completion edge of access *k* - 1, and its access
phase lasts until ``pready``. While ``presetn`` is low the bench drives
``psel`` and ``penable`` low, and an access cut off by ``presetn`` is dropped.

A run ends at its last edge. It passes when every expected beat, ``irq``
change and access was seen as expected and nothing else was seen.

``s_axis_tuser`` is read on beat 0 only, so every run except ``reset_clk`` and
``reset_both`` drives random values on it in beats 1 to 15.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it exercises
   * - ``workload``
     - the sustained workload at saturation, with ``WINDOW`` at its reset
       value of 16. Symbols 1 to 16 carry one snapshot to each lane, so that
       the first window closes at symbol 17. Phase 1 sends symbols 17 to 32
       with the 64 subbands of each in ascending order, so no lane repeats a
       subband. Phase 2 sends symbols 33 to 48, and then 49, with each lane
       taking one subband eight times a symbol. The first snapshots of
       symbols 33 and 49 close a window, so each phase ends with a close.
       The run prints ``FIGURE msnapshots_per_s``,
       ``FIGURE snapshot_cycles`` and ``FIGURE ranks_per_cycle``, and gives
       the activity for power. After phase 2, lane 0 runs with ``beta`` =
       0, where zero snapshots take the denominator to 0 and P to its
       ceiling, and the first loud one restarts the subband, while another of
       its subbands is initialised. The window then closes during its last
       pass, with the closing snapshot queued behind the close token, and is
       checked with ``NOISY_THRESH`` = 0, so that every chain is reported,
       and ``DEAD_THRESH`` one above the lower of the two closest leverage
       sums. Lane 1 has a snapshot queued ahead of the close token. ``adapt``
       is cleared one edge too late for the closing snapshot's sample
   * - ``wake``
     - each lane woken from idle by a lone snapshot, then idle again
   * - ``backpressure``
     - random ``m_axis_tready`` under full load, with windows
   * - ``malformed``
     - early ``tlast``, missing ``tlast``, a one-beat snapshot, between good
       snapshots
   * - ``faults``
     - windows with injected dead and noisy chains, thresholds, fault limit,
       counters, status, ``irq`` and its clearing, and a ``DEAD_THRESH``
       write while the chains of a window are checked
   * - ``windows``
     - ``WINDOW`` = 1, idle lanes, all lanes closing together, a lane given
       two close tokens with no snapshot between, and overlapping windows on
       one column, with ``DEAD_THRESH`` one above the lower of the two
       closest leverage sums of each window; then empty windows closed by
       two-beat snapshots until the fault counters saturate, with
       ``m_axis_tready`` held low from the end of one window until the next
       is collected, so that its check starts with the fault queue full
   * - ``adapt``
     - ``adapt`` = 0 on same-subband pairs. Then subband 0 runs at
       ``beta`` = 0.97 (``BETA`` = 0x41FB7C29) through 64 snapshots of signal,
       1,000 zero snapshots and 64 of signal again. In the quiet stretch P
       rises to its ceiling and is held there, and every report has E = 23
       and no residual. The first snapshot of the returning signal restarts
       the subband (no update, E of 25 or more). E then stays within the
       range it had before the stretch, one above it at most, the residual
       energy of the last 16 reports falls to no more than twice that of the
       last 16 before the stretch, and the largest principal angle sine ends
       at 0.2 or below. A snapshot of subband 8 after every 100 zero
       snapshots takes P through ``u_pmat`` as well as the forward. Meanwhile
       subband 7 takes two weak snapshots and then, with ``adapt`` = 0,
       16 sums of Walsh columns whose ``hQ_3`` lies less than 32 below a
       rounding step before it is rounded, and whose ``d`` lies so close
       below a power of two that one more step of ``hQ_3`` would raise ``E``.
       Then every lane adapts at floor 0 on subbands that have not run yet,
       one a lane. At ``beta`` = 0.97 lanes 0 to 2 take 80 zero snapshots
       and a scene of amplitude 0.3, 0.4 and 0.5, and lanes 3 to 5 take 50
       snapshots of another scene, 230 zero snapshots and a new scene of the
       same amplitudes. Lane 6 takes 68 zero snapshots, which leave P just
       below its ceiling (raised, not held), and a sum of Walsh columns with
       ``d`` past 2^32, and lane 7 one with a gain part past 1.0 and
       ``y^H P y`` 10,429 LSB below 0.5. At ``beta`` = 0.99 lanes 0 to 2
       repeat the first case with 215 zero snapshots, lanes 3 and 4 take 10
       snapshots of another scene, 250 zero snapshots and a new scene of
       amplitude 0.4 and 0.5, and lanes 5 to 7 take scenes whose first
       returning snapshot has ``d`` from 1.0 to 2.0 on P at or just below its
       ceiling: seed 37 (amplitude 0.5) after 215 zero snapshots, seed 49
       (0.5) after 150 snapshots of noise alone (RMS 0.01) and seed 54 (0.3)
       after 170 zero snapshots. At ``beta`` = 0.97 again, lanes 0 to 2 take
       seed 37 (0.5) after 80 zero snapshots and seeds 54 and 49 (0.5) after
       300 and 700 snapshots of noise alone, and lane 3 takes 300 snapshots
       of another scene, 300 zero snapshots and seed 108 (0.4). At ``beta`` =
       0.99 again, lanes 0 and 1 take the same stretch and seeds 60 and 112
       (0.3). Each returning scene runs 64 snapshots and must end with a
       residual energy below 5% of its input energy and P positive definite.
       The six scenes of seeds 37, 49 and 54 end above 5% under the rule
       that restarted only a held P at ``d`` of 2.0 or more, and the three
       after another scene (seeds 108, 60 and 112) end above 5% under the
       rule that added the raised-P and held-P clipping tests to it, which
       restarted on ``d`` of 2.0 or more only where P was held
   * - ``init``
     - initialisation of one subband against a snapshot of it in flight and
       queued, and of every subband
   * - ``reset_clk``
     - ``rst_n`` alone in mid-traffic, while lanes are gated, with an access in
       the first cycle after
   * - ``reset_apb``
     - ``presetn`` alone in mid-traffic and mid-access, with an access in the
       first cycle after the synchroniser releases, and one set up at the
       first ``pclk`` edge after the pin rises
   * - ``reset_both``
     - both resets at their minimum length, together, in each cycle of an APB
       transfer between the clocks
   * - ``registers``
     - reset values, read and write, write-one-to-clear, unmapped addresses,
       and an ``INIT`` write with neither request bit
   * - ``floor``
     - revision B only, in place of ``adapt``: the floor of each lane, then
       both resets and ``adapt`` again with lane 1's floor at 0 (:doc:`eco`)

The workload figures are taken from the design's own reports. For each lane,
a phase runs from its first report of the phase's start symbol to its first
report of the end symbol, 16 symbols later. It therefore spans 128 report
intervals of the lane and one window close. The mean interval over the phase,
averaged over the lanes, gives ``T``, and ``msnapshots_per_s`` is
``8000 / (T * period_ns)`` for the phase with the larger ``T``.
``snapshot_cycles`` is the median interval, averaged over the lanes of the
worse phase. The median leaves out the few intervals that a close stretches,
so it is the pass period that the turnaround goal reads.
``ranks_per_cycle`` is ``ahm_pkg::RANKS_PER_CYCLE``.

The run fails when a lane lacks either report of a phase, when a lane's phase
lies outside the edges that ``params.hex`` gives for it, or unless exactly one
window summary leaves after the last lane has started the phase and no later
than the last lane's end of it. The generator checks on the model that each
lane has 128 intervals and exactly one health sweep inside each phase, and
that exactly one window summary falls as above.

The first close at full load after reset costs lane *k* 83 + 77\ *k* edges,
because it moves every lane to its place in the merge's sweep order. Every
later close costs each lane 83 edges. The phases start after the first close,
so that they measure the rate that saturated traffic sustains (277.648 edges a
snapshot in the model, 28.32 M snapshots/s). Over the first window after reset
the model gives 279.754 edges a snapshot (28.11 M snapshots/s).

Tracking
--------

``make tracking`` runs the model's tracking check (``model/tracking.py``). It
feeds one subband with four plane waves on a half-wavelength array (amplitude
0.1, noise 0.01, seed 11), runs the fixed-point recursion from the initial
state, and measures the largest principal angle between the tracked weights
and the true subspace, as a sine. The check fails above 0.2. The same
snapshots also drive the recursion in double precision, whose figure is
printed beside it as ``reference``. It also fails when P, rebuilt as a full
Hermitian matrix, has an eigenvalue at or below 0 at any snapshot. The first
run uses the ``BETA`` reset values over 400 snapshots. The quiet scene runs
over 1,800 snapshots, of which 401 to 1,400 are zero, for seeds 11 to 15,
each at ``beta`` = 0.97 and at the reset value (0.99). A last run at 0.97
feeds noise alone (0.01) in the quiet stretch instead of zeros.

Then 1,410 returning runs go side by side (``TRACKING_JOBS``, by default
``NUM_CORES``), each at ``beta`` = 0.97 and 0.99: a scene after 1,000 zero
snapshots from reset, after 1,000 snapshots of noise alone, and after 400
snapshots of another scene and 1,000 zero snapshots, on seeds 11 to 15 at
amplitude 0.03 and seeds 11 to 60 at 0.3, 0.4 and 0.5, the loud ones also
judged by the residual energy of their 49th to 64th snapshots against 5% of
their input energy (``--residual-limit 0.05``, run ``adapt``'s criterion);
and after another scene on seeds 61 to 140 at 0.3, 0.4 and 0.5, judged by
that criterion and by P's positive definiteness alone (``--limit 1``), since
some of those scenes miss the sine limit from reset too. The target stops at
its first failing run.

SRAM models
-----------

The register-file macros are simulated with the models in ``tb/sram/``, which
assert that no address is read and written at one edge. A netlist run starts
from random register values, so the macro pins can show a collision before
the lane's reset has reached them. The testbench therefore arms the check
through the variable ``armed`` of the package ``regfile_check_pkg``, which is
listed among the bench's files at both levels. ``ahm_tb`` sets it when
``rst_n`` is released after at least three ``clk`` edges low, and it stays set
through every later reset pulse, since the design enters those from a known
state. A run that ends with the check never armed fails.

The four-state reset check arms the models at the end of its first reset.
The scan shift is built without assertions.

``make sram-check`` runs both models alone from a random start. A collision
at each of 256 edges before the flag must go unreported, as must 256 edges
of traffic to distinct addresses after it, and a single collision after the
flag must stop the run with the model's error.
