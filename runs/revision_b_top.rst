Revision B's top
================

Revision B's top is revision A's routed top with revision B's lanes. This
record covers how its database is made, its whole sign-off run and its
hand-off.

The database
------------

On the sixth pass, ``final-revb-top`` copied revision A's final top, and the
whole run of revision B's top (``signoff run signoff/ahm_top_revb.toml -j 4
--out build/signoff/top-revb`` at d48c1f0) stopped its frozen check with::

   frozen.start is the final layout itself

since the configuration's start, revision A's final top, was the same file.

``make final-revb-top`` (24718b1) now runs the top's ECO stage
(``flow/pnr/eco.tcl`` and ``flow/pnr/eco_route.tcl``, revision A's
settings) on revision A's final top with revision B's lane views, and then
the top's final stage, so that a miss that revision B's lanes caused at the
top would be mended there. The ECO found nothing to mend::

   == before the ECO
   worst slack max 10.6
   tns max 0.0
   worst slack min 3.1
   [INFO FLW-0066] ECO: 0 cells new or changed, 0 moved, 0 removed, 0 threshold swaps, 0 nets to route again

The final stage's database and DEF are revision A's byte for byte (sha256
``107ebfc6…`` for both databases), and revision B's lane LEF is revision A's
byte for byte. The GDS takes revision B's lane layout in place of the
abstract. The frozen check refuses a start that is the final layout's own
file, so the configuration's start is now revision A's final top in the DEF
that its final stage writes. ``signoff run signoff/ahm_top_revb.toml --only
frozen`` then passed 25 of 25 items.

A first attempt read revision A's DEF into a new database beside revision
B's lane abstract. It was dropped: the database numbered its instances in
the DEF's order, and the parasitics that it wrote could not be read back for
2,029 pins (``STA-1648``), so its timing was wrong (hold -69 ps at SS on a
scan input that sign-off gives +24 ps).

Sign-off
--------

``signoff run signoff/ahm_top_revb.toml -j 6 --record --out
build/signoff/top-revb`` at 24718b1, alone on the machine for most of its
1 h 56 min (DRC 6,700 s of it; a CI run and, for its last 40 minutes, the
first stages of a ``make signoff`` ran beside it)::

   PASS  frozen       25 of 25 items passed, 220 s
   PASS  bench        16 of 16 items passed, 352 s
   PASS  gatesim      24 of 24 items passed, 448 s
   PASS  slack        36 of 36 items passed, 772 s
   PASS  clocks       16 of 16 items passed, 907 s
   PASS  coverage     4 of 4 items passed, 1119 s
   PASS  lvs          7 of 7 items passed, 1475 s
   PASS  ir           2 of 2 items passed, 1558 s
   PASS  mutants      2 of 2 items passed, 2996 s
   PASS  drc          3 of 3 items passed, 6700 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ahm_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (sixth pass, run with ``--record``)
     - revision B (this run)
   * - setup at SS (ps)
     - +9.4
     - +9.4
   * - hold at FF (ps)
     - +3.1
     - +3.1 (func and shift)
   * - clock skew, port skew, clock slew at TT (ps)
     - 92.9, 34.4, 52.1
     - 92.9, 34.4, 52.1
   * - static drop
     - 1.00% VDD, 0.91% VSS
     - 1.00% (7.0 mV)
   * - power (sign-off workload)
     - 830.9 mW
     - 831.0 mW
   * - timed endpoints
     - 33,438
     - 33,518
   * - coverage, lines and branches
     - 100% / 99.8%
     - 100% / 99.8%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - frozen
     - not applicable
     - 0 cells added, removed, resized or moved, 0 nets rerouted
   * - DRC run time (558 windows)
     - 9,438 s at ``-j 4``
     - 6,700 s at ``-j 6``

Revision B's lane views give five more lane inputs setup and hold checks
(196 pins against 191 in the SS view: the ``cfg_floor`` bits, which
revision B's lane reads), 40 pins over the eight lanes; the run counts 80
more timed endpoints. The mutants that survived on
revision B are in the lanes' arithmetic and control and the ingress's
``lane_wake``, as in ``make test-revb-top`` at 5a31f39 (26 of 30, control 18
of 20); none is in the floor logic.

Hand-off
--------

``make handoff-revb`` then built every file of revision B's hand-off in
``build/handoff/revb/``: the lane's and the top's GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF, routed database and SDC as written and by mode
(the top's Liberty and mode SDC written with revision B's lane views), the
ECO script, the patch, the proof's log and match, the ECO's cell count and
timing report, and both sign-off reports.
