Placement with setup repair
===========================

The first placement ran global placement, electrical repair and legalisation
only, and left the lane 84 ps short at SS. Its worst paths started at the
rank select register of the projection (``u_array/projection_rank``), which
steers the operands of the gain unit's column of products for each completing
rank. The select reached about a thousand loads through a buffer tree of
200 ps, and the carry-save tree behind it took the rest of the period.

The placement stage now runs ``repair_timing -setup`` after legalisation,
followed by a second legalisation. On the placed lane that took three minutes
and sized the buffer tree and the first product rows, with a few threshold
swaps.

::

   before  worst slack max -82.8   tns max -23295.3
   after   worst slack max -5.81   tns max -38.16      (scratch trial)
   7d8fe92 worst slack max 1.1     tns max 0.0         (make place-lane)

.. list-table::
   :header-rows: 1

   * - figure
     - without setup repair
     - with setup repair (7d8fe92)
   * - worst setup slack at SS
     - -82.8 ps
     - +1.1 ps
   * - TNS
     - -23.3 ns
     - 0.0 ns
   * - worst hold slack
     - +11.2 ps
     - +11.2 ps
   * - SLVT share of cells
     - 0%
     - 0.4%
   * - utilisation
     - 56%
     - 56%

The SLVT share was counted on the placed database of commit 7d8fe92. The
rank select stays a wide fan-out, and the same path will be the first to
watch after the clock tree, where the tree's skew adds to it.

The top, placed at the same commit with ``make place-top``, meets setup in
the functional mode (``scan_en`` held at 0: worst slack +0.6 ps, TNS 0,
hold +42.2 ps). Under the flow's constraints, which leave ``scan_en`` free
so that repair sees both modes, the worst path is ``scan_en`` to the lanes'
scan pins at -164.6 ps (TNS -0.99 ns). That path belongs to the shift mode,
which runs at 10 ns, and is timed here against the functional clock only
because the flow's constraints do not split the modes.
