Inlay-AHM design review
=======================

The plan was reviewed against the requirements before design work began. Each
finding below was shown with a concrete failing case. The plan was then fixed,
and the table gives the fix as it now stands in the specification, or the
reason for leaving the plan as it was. Runs named in the last column are those
of the verification plan (:doc:`verification`, Runs). A stage or script that
does not exist yet is marked as planned.

R13 and R14 came from a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Lane 3 drains and its root gate closes, then ``rst_n`` is pulsed. The
       lane sees no edge, skips initialisation and runs its next snapshot on
       stale W and P. An initialisation request or close token sent to a gated
       lane is lost the same way, and ``lane_wake`` cannot pass the gate that
       it is meant to open.
     - serious
     - ``rst_n``, ``lane_wake``, ``snap_close`` and the ``cfg_`` ports are
       captured on the ungated clock. The root gate opens for activity, wake,
       reset, initialisation, a pending close token and a configuration
       event.
     - ``reset_clk``, ``init``, ``windows``, ``wake``, and the four-state
       reset simulation of both synthesised netlists (``make xprop``, in CI)
   * - R2
     - Two snapshots of one subband back to back, the first below the floor in
       revision B. With only the write enables gated, the second projection
       still uses W' from the write-back bus and the gain unit still forwards
       P', so the second report and all later state differ from the model.
       The leverage sum also sees W'.
     - serious
     - One ``update`` register per snapshot clears the gain fan-out (so W' = W
       exactly), keeps P in the forward and the write-back, and drives the W
       and P write enables. In revision A it follows ``adapt``.
     - ``adapt``; in revision B, ``floor`` (same-subband pairs below the
       floor on lane 0, and on lane 1 the largest floor, whose leverage sums
       must be exactly those of the initial weights), which then repeats
       ``adapt``
   * - R3
     - Only subbands 0 to 3 carry traffic. Lanes 4 to 7 never run a pass, so
       a health dump made inside a pass never happens and the merge waits
       forever. With ``WINDOW`` = 1 and a subband present in alternate symbols,
       two close tokens meet one pass.
     - serious
     - Each close token makes the lane sweep ``u_health`` between passes,
       waking it if idle. A lane sends one sweep per token, an empty window
       included.
     - ``windows``
   * - R4
     - All lanes dump inline as one close reaches them, so eight lanes present
       health words at one edge with no ready. Taking them needs about eight
       read-modify-write ports on 4,480 accumulator flops, near 30,000 cells.
     - serious
     - Sweeps leave under back-pressure on the lane's ``out_`` bus, and the
       merge takes one lane's sweep at a time.
     - ``windows`` (all lanes closing together), ``faults``
   * - R5
     - At the cut beside the die centre, four lanes' report and health buses
       and the broadcasts made 708 to 745 nets, against about 660 usable
       tracks in a 20 um spine. No net may run east-west over a lane.
     - serious
     - One ``out_`` bus per lane, a two-to-one arbiter per lane column beside
       the lanes (about 375 nets at the cut), and a 30 um spine sized from the
       cut count (:doc:`floorplan`, Top arrangement).
     - global route of the top (run record "Second clock tree and global
       route of the top"): 0 overflow, M2 18.5%, M4 17.7%, M6 12.2%
   * - R6
     - Forming ``h = P y`` at one rank a cycle needs 11 to 14 real 32 x 16
       products a cycle. With the array's 12 real 16 x 16 products and about
       5,500 flops the lane needs about 9,300 um2, 69% of the earlier
       93 x 145 um outline.
     - serious
     - The outline follows the first synthesis at 53%, planned at
       120 x 145 um and a die of 530 x 340 um. If the count stays off the
       estimate, the estimate is corrected and the logic is neither padded
       nor cut.
     - first synthesis (cell count and area, run record "First synthesis of
       the lane"), placed utilisation in the floorplan check
       (``make check-floorplan``, in CI)
   * - R7
     - In ``shift`` the root gate's enable is 0 after reset and synthesis
       ties the test enables low, so the chains hold still. With ``scan_en``
       held at 1 in the flow's constraints, no edge passes the gates in the
       timer and shift hold is not repaired.
     - serious
     - The test enable of each clock gate is ``scan_en``. The flow's constraints
       leave ``scan_en`` free, and the sign-off modes hold it by case
       analysis.
     - scan shift simulation through all 18 top chains with the lane's
       netlist (``make scan-sim-top`` at 8d9505f on the top's sixth pass),
       shift-mode hold in the lane's whole sign-off run at 92db9bf and the
       top's whole run of its sixth pass with ``--record`` (both pass; the
       top's hold +3.1 ps at FF), and flat shift timing through the gates
       (``make flat-timing`` at 8d9505f: hold +18.0 ps at SS and +1.6 ps at
       FF in shift; run record "Sixth layout pass of the top")
   * - R8
     - With all lane ports registered, the flops that carry ``scan_en`` are
       on chains themselves and shift data, so the lane's gates and muxes
       follow the data.
     - moderate
     - ``scan_en`` and the chain ports are buffered at the lane boundary,
       never registered.
     - scan shift simulation (``make scan-sim-top``, run at 8d9505f on the
       final databases of the top's sixth pass with the netlist of the
       lane's fifth: 18 chains, 15,182 shifts each, 0 errors)
   * - R9
     - ``rst_n`` falls in the middle of a snapshot. With synchronous resets
       and credits at their reset value, ``s_axis_tready`` stays high and
       beats are accepted and lost. ``presetn`` likewise lets APB accesses
       complete for a few cycles.
     - moderate
     - ``s_axis_tready`` and ``pready`` are gated by the synchronised reset,
       which is asserted asynchronously, so no port accepts a transfer while
       the logic behind it is in reset.
     - ``reset_clk``, ``reset_apb``, ``reset_both``
   * - R10
     - A skew split of 50, 20 and 30 ps used the whole 100 ps and left
       nothing for the top's own gated flops. The top has about 190 gated
       branches, and the tree builder does not balance gated branches under a
       hand-built trunk, which has given up to 84 ps of spread on this kit.
     - moderate
     - Split 40, 10, 25 and 25 ps (:doc:`floorplan`, Clock). The top's
       register tree is built by the tree builder from H-tree taps, with few,
       coarse gates.
     - flat skew and insertion script (``make flat-timing``), run on the
       final databases of the lane's fifth pass and the top's sixth at
       8d9505f: 98.1 ps of skew and 478.9 to 577.0 ps of insertion at SS,
       100.0 ps of skew and 290.9 to 390.9 ps at FF, within their limits
       with nothing to spare at FF; the top's leaves are balanced to the
       lanes at SS and FF after global routing (run record "Sixth layout
       pass of the top")
   * - R11
     - Ascending subbands do not repeat a subband in a lane, so the W' and P'
       forwards do not run in the throughput run. At 277 cycles the block
       gives 28.39 M snapshots/s against a bar of 28.3, so a one-cycle slip on
       repeats would go unseen.
     - moderate
     - The sustained workload has a second phase in which each lane repeats
       one subband, and the worse phase sets the figure. The bar stays at
       277 cycles.
     - ``workload``
   * - R12
     - The locked cell ceilings (54,000 for the lane, 32,000 for the top) are
       twice the estimates, so the size check allows three times the
       estimate.
     - moderate
     - Not changed. The ceiling guards against a gross error only, since
       synthesis settings alone move the count by half. The estimate is
       tracked at the first synthesis, and any remaining gap is recorded.
     - first synthesis cell count (run record "First synthesis of the
       lane"): 82,913 cells, of them 77,245 logic cells against the bar of
       81,000, and 2.9 times the 27,000
       estimate, recorded in the floorplan document
   * - R13
     - ``WINDOW`` = 1, and lanes A and B share a column arbiter. Four
       snapshots of symbol 10 fill the ring of B (over 1,100 edges of work).
       One snapshot each of symbols 11 and 12 then go to another column, so
       two close tokens reach all lanes within about 40 edges. An empty
       lane A sweeps both windows while B has not swept the first. If the
       merge takes the second sweep of A it counts in the wrong window. If it
       refuses it, the health word of A blocks the column ahead of the
       reports and sweep of B, and the block hangs, because close tokens have
       no credit.
     - serious
     - The ingress holds the beat 0 that would close a window until the merge
       has taken in all eight sweeps of the previous window (rule 3 of the
       ingress, :doc:`interface`, Snapshot ingress). The column arbiter
       grants a whole sweep at a time.
     - ``windows`` (overlapping windows on one column)
   * - R14
     - A subband gets only zero snapshots at ``beta`` = 0.97. Each pass
       multiplies its P by ``inv_beta``, so its parts saturate one by one
       (in five scenes, the first after 173 to 210 passes and the last
       after 298 to 432), and P is left indefinite, with eigenvalues from -295 to 551 at the
       2^-24 scale after 1,000 passes. When signal returns, the denominator
       falls to 0 or below, so ``d`` = 1, ``E`` = 0 and every gain
       saturates. The weights do not recover: the largest principal angle
       sine is 0.028 before the quiet stretch and 0.996 after 400 snapshots
       of signal again, against 0.2, while the double-precision recursion
       returns to 0.031.
     - serious
     - A pass that starts with a diagonal part of P outside [0, 2^27)
       scales P by 1.0 instead of ``inv_beta`` (:doc:`specification`, Bound
       on P), so a quiet subband's P is held at about 8.0 and stays positive
       definite. The gain unit tests the four diagonal parts when the matrix
       update starts and selects the scale ahead of its Booth encoder, off
       the turnaround loop. In the model the five scenes recover to within
       0.002 of the double-precision recursion at both ``beta`` = 0.97 and
       0.99, and so do the five scenes at 0.97 with noise alone (0.01) in
       the quiet stretch. Without a quiet stretch P stays below the ceiling and the
       figures do not change. A loud scene that returns to the held P would
       still take ``d`` or a gain past its range and leave P indefinite, or
       with ``d`` from 1.0 to 2.0 grow the weight columns, so such a
       snapshot (``d`` of 2.0 or more on a P with any diagonal part at 2.0
       or more, ``y^H P y`` of 0.5 or more on a P raised to 4.0 or more on
       every diagonal part, a clipped gain on a held P), and any pass whose
       ``h``, ``d`` or gain is out of range, restarts the subband or its P
       (:doc:`specification`, Bound on P); scenes of 0.03 to 0.5 then
       recover at both ``beta`` values in the runs of ``make tracking``,
       and those of 0.3 to 0.5 by their 64th snapshot, after another scene
       on seeds 11 to 140.
     - ``make tracking`` (five scenes at both ``beta`` values, one with
       noise alone, and 1,410 returning scenes judged by their sine and, at
       0.3 to 0.5, by their 64th snapshot); run ``adapt``, repeated in revision B's ``floor``,
       whose quiet stretch checks that P is held at the ceiling, that the
       returning signal restarts the subband and tracks again, and that loud
       scenes returning to a held, raised or high P, after zero snapshots,
       noise alone or another scene, recover by their 64th
       snapshot, bit-exact against the
       model (``signoff run`` of both levels with ``--only
       design,bench,coverage,mutants``); run record "Quiet subband and the
       bound on P"
