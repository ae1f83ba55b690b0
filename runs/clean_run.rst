One make signoff from a clean checkout
======================================

``make signoff`` (``mk/signoff.mk``) runs the stages that do not depend on
each other side by side, at the thread counts that built the signed-off
databases (lane layout 10, top layout 8, revision B's lane ECO 6), with the
top's two sign-off runs one after the other (``-j 6`` each in the three
runs below, ``-j 12`` since: section "Toward five hours") and each level's
run with ``--record``. Four runs were made from clean clones; the first two
failed (sections below), the third gave SIGNOFF PASS at every level of
both revisions, and the fourth, with ``-j 12`` for the top's runs, gave
SIGNOFF PASS at every level in 5 h 09 min but failed its own checks on the
floorplan check's spine item (next section).

Fourth run: five hours, own checks fail on the spine item
----------------------------------------------------------

``make signoff`` was started at 03:29 on 2026-12-28 in a clean clone of
a166cd4, with ``build/`` linked to an empty folder under ``/var/cache``, on
this machine (15 cores, 48 GB). Beside it ran only jobs of at most 4
threads at the lowest CPU priority in a 10 GB memory group (the third spine
try and a check of its clock-tree script, run record "Spine placement of
the top, first attempt"; at most 3.8 GB together). The run ended at 08:38,
5 h 09 min after its start, with every stage done and the own checks
failed; its stage log:

.. include:: clean_run4_times.rst

The four sign-off runs, each with ``--record``, ended with these lines:

::

   SIGNOFF PASS ahm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ahm_lane_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ahm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ahm_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

``git status`` in the clone afterwards shows no change to
``runs/signoff.csv``: every recorded figure equals the committed row. Top
mutants 27 of 30 (revision A) and 26 of 30 (revision B), as before. DRC took
2,991 s of revision A's top run and 3,139 s of revision B's (4,979 s and
5,016 s at ``-j 6`` in the third run); the two top runs took 50 and 53 min
against 1 h 23 min and 1 h 24 min.

The own checks ran in full (``make -k``) and all passed but one:

::

   FAIL  spine                  3322 unit cells outside the spine: _08_ _09_ {u_apb_slave/hold_address\[0\]_reg} u_apb_reset_sync/_4_ u_apb_reset_sync/_5_
   floorplan check: 14 items, 1 failed        (top; the lane: 15 items, 0 failed)

This is the item that a166cd4 added to the own checks (README), on the
released top, which the run rebuilt. The other own checks gave the third
run's lines (scan shift of both levels and of revision B's lane, xprop, the
SRAM check, SLVT share, utilisation, idle power of both revisions), and
``make flat-timing`` wrote its four reports byte-identical to those of the
stage-by-stage build (skew 98.1 ps at SS and 100.0 ps at FF, hold +1.6 ps at
FF). Both hand-offs were built (3 and 2 min).

What the run rebuilt, compared with the stage-by-stage build by ``cmp``: the
final DEF and netlist of the lane and the top, and the bodies of their SPEF
files (all but the ``*DATE`` line), are byte-identical; the GDS files have the
same size and differ in their time stamps only, as far as ``cmp -l`` shows
(1,680 bytes in the lane's, 2,024 in the top's, the first at byte 16, the
header's date); the lane's database differs in 791 bytes, and the top's
database is 360 bytes shorter, its first difference lying in a list of
internal object indexes (the third run's top database was byte-identical;
this was not looked into further).

Memory, sampled every 20 s: at most 40.6 GB in use (05:29, revision B's lane
ECO routing at 28.7 GB beside the top's detailed routing at 11.2 GB), as in
the third run. Nothing was stopped.

So the whole run fits in about five hours (5 h 09 min), and the sign-off of
all four levels passes in it; the run as a whole stays failed while the
spine item fails.

Third run: every sign-off passes
--------------------------------

``make signoff`` was started at 16:44 on 2026-12-27 in a clean clone of
aca75f0, with ``build/`` linked to an empty folder under ``/var/cache``, on
this machine (15 cores, 48 GB), with no other job beside it, and ended with
every stage done at 22:59, 6 h 14 min after its start. Its stage log:

.. include:: clean_run3_times.rst

The four sign-off runs, each with ``--record``, ended with these lines of
the run's log:

::

   SIGNOFF PASS ahm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ahm_lane_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ahm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ahm_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

Each ``--record`` rewrote ``runs/signoff.csv`` in the clone, and ``git
status`` in the clone shows no change to it afterwards: every figure that
this run recorded equals the committed row. Among them: revision A's lane
setup +12.0 ps at SS and hold +1.6 ps at FF, revision B's lane +12.3 ps and
+2.0 ps, and both revisions' top +9.4 ps and +3.1 ps; top mutants 27 of 30
(revision A) and 26 of 30 (revision B). Revision B's frozen check: 25 of 25
items. DRC took 4,979 s of revision A's top run and 5,016 s of revision B's.

What the run rebuilt, compared by ``cmp`` with the databases that were
signed off stage by stage:

- the lane's final DEF and netlist: byte-identical;
- the top's final database, DEF and netlist: byte-identical;
- revision B's lane (the ECO): final DEF and netlist byte-identical; its
  final database differs from the signed-off one in some bytes, as the
  lane's did in the first run.

Memory, sampled once a minute: at most 40.6 GB in use (18:33, revision B's
lane ECO routing beside the top's detailed routing), 35.2 GB in revision A's
top sign-off run (19:36) and 28.8 GB in revision B's (20:49). Nothing was
stopped.

The four sign-off runs had ended 5 h 25 min after the start. Then the own
checks (``make own-checks``, 49 min) all passed, with these lines of the
log:

::

   scan shift: PASS, 2 chains, 9114 shifts each        (lane)
   scan shift: PASS, 18 chains, 15182 shifts each      (top, with the lane's netlist)
   scan shift: PASS, 2 chains, 9124 shifts each        (revision B's lane, in its stage)
   xprop: PASS, control outputs known at 3290 clk and 335 pclk edges after reset
   sram check: PASS
   slvt share: 0.82% of cells, limit 28%               (lane)
   slvt share: 0.28% of cells, limit 28%               (top)
   utilisation: 52.3% / 56.1% of the free rows (lane, placed / final); 12.1% / 13.5% (top)
   idle standard-cell power 4.355 mW, workload 225.263 mW, ratio 1.93% (limit 15%)   (revision A)
   idle standard-cell power 4.430 mW, workload 225.371 mW, ratio 1.97% (limit 15%)   (revision B)

(the parenthesised words are added here; the utilisation line joins four
lines of the log). ``make flat-timing`` wrote its four reports (SS and FF,
``func`` and ``shift``) byte-identical to those of the sixth pass: setup
+10.6 ps, hold +17.7 ps at SS and +1.6 ps at FF, skew 98.1 ps at SS and
100.0 ps at FF. Revision B's ECO count (``eco cells: PASS, 66 added and
moved of at most 150``) and its proof (``equiv-revb: PASS``) ran in their
stages. The two hand-offs (3 min and 2 min) wrote, for each revision and
level, the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, routed
database and SDC as written and by mode, and for revision B the ECO script,
patch, proof log and both sign-off reports.

The whole run took 6 h 14 min against the bound of about five hours. The two
top sign-off runs, one after the other on the critical path, take 2 h 47 min
of it. In revision B's top run at 24718b1, the DRC cut the die into its 558
windows in 9 min and then ran one KLayout process a window, one core each,
within the run's ``-j``; at ``-j 6`` the windows took 88 min, most of it with
the other checks ended. Each top run has the machine to itself, so a larger
``-j`` for the two top runs is the next change to try; the first half hour
of a top run holds 35 to 37 GB, against which a larger ``-j`` has to be
measured first. It was not tried in this run, which ran the scripts of
aca75f0 as they are.

The stages that ran in all three runs gave the same results in different
times: the lane's layout took 1 h 33 min, 1 h 22 min and 1 h 01 min, and the
top's layout 1 h 36 min in the first run against 58 min here. The first run
shared the machine with a CI run during the lane's layout; the cause of the
rest of the spread was not looked into.

Toward five hours: measured changes for the next run
----------------------------------------------------

Two changes were measured on the databases of the release run's stages
(the stage-by-stage build, whose final databases the release run rebuilt
byte for byte), each with memory sampled every 20 s. The fourth run
(above) is the first whole ``make signoff`` with the first of them.

The top's sign-off run at ``-j 12``: ``signoff run -j 12
signoff/ahm_top.toml --out build/signoff/top-j12`` at 5ff33b0 (no
``--record``), on the released top. For its last 27 minutes a 3-thread
layout job ran beside it (the second spine try, run record "Spine placement
of the top, first attempt"), and in its second minute a job of about a
minute that wrote a placed top's DEF and picture; nothing else.

.. list-table::
   :header-rows: 1

   * - figure
     - ``-j 6`` (release run, revision A)
     - ``-j 12``
   * - whole run
     - 1 h 23 min
     - 50 min (3,024 s)
   * - DRC (558 windows, one KLayout process each within ``-j``)
     - 4,979 s
     - 3,012 s
   * - mutants; routing; RTL comparison
     - 2,416 s; 1,591 s; 1,302 s
     - 1,848 s; 1,497 s; 1,230 s
   * - peak memory in use
     - 35.2 GB (sampled once a minute)
     - 36.5 GB, in the run's third minute; at most 23 GB after its 30th
   * - verdict
     - SIGNOFF PASS, 29 checks (with ``--record``)
     - SIGNOFF PASS, 30 checks; the ``record`` check finds every figure
       equal to the committed row

``make signoff`` now runs both top sign-off runs at ``-j 12``
(``TOP_SIGNOFF_JOBS``). With the release run's other stage times, that
gives about 5 h 07 min for the whole run (6 h 14 min less 33 and 34 min);
the fourth run (above) took 5 h 09 min.

The own checks at ``-j 8``: ``make -k -j8 NUM_CORES=4`` over the own checks
of ``make own-checks`` at 5ff33b0, with their outputs moved aside so that
all ran again. Memory reached 48.1 GB in use within six minutes: flat
timing ran three of its corner and mode sessions side by side (``sta``, 6.7
to 9.6 GB each, later up to 10.5 GB) while revision A's and revision B's
power models were compiled (Verilator 6.2 and 7.3 GB, later 10.7 GB), and
the kernel stopped one ``sta`` session and revision B's Verilator. The run
was stopped and the earlier outputs put back. The own checks therefore keep
the four job slots that ``make signoff`` shares among them and the
hand-offs (49 min in the release run); a larger count would need flat
timing's sessions and the power models kept apart.

A stage of ``make signoff`` whose command fails now logs a ``failed`` line
with its time, and ``flow/wall_times.py`` lists it as failed after that
time (at this commit the own checks fail on the floorplan check's spine
item, README). The script was run on a hand-written log with a failed stage
and a failed whole run (listed so) and on one with a misspelt word and one
with a stage that ends twice (both rejected, exit 1).

First run
---------

``make signoff`` was started at 10:09 on 2026-12-27 in a clean clone of
aef9ce9, with ``build/`` linked to an empty folder, on this machine (15
cores, 48 GB). It failed at 13:24 (below); its top sign-off run, which
``make`` had let go on, was stopped at 13:36, 22 minutes in, to start a
second run with the new schedule. The table below is the first run's stage
log.

Stage times
~~~~~~~~~~~

.. include:: clean_run_times.rst

"No end in the log" marks a stage that failed or was stopped: revision B's
lane ECO failed (below), and the top's sign-off and the whole run were
stopped.

What the run reproduced
~~~~~~~~~~~~~~~~~~~~~~~

- Synthesis: the netlists differ from the signed-off build only in their
  ``src`` attributes, which name the clone's path.
- The lane's floorplan, power grid, placement, scan stitching and clock
  tree databases are byte-identical to those of the signed-off lane. Its
  global-route database differs in size by 8 bytes with an identical
  report, and its final database has the same size and differs in 265
  bytes; the final DEF and netlist, and the LEF and the Liberty views at
  SS and FF written from them, are byte-identical to the signed-off ones.
- The lane's sign-off in this run (``signoff run -j 4
  signoff/ahm_lane.toml --record``) gave SIGNOFF PASS (28 checks) in
  51 min, and its ``--record`` wrote rows identical to the committed rows of
  ``ahm_lane`` in ``runs/signoff.csv``.

- The top's layout (1 h 36 min here, beside the lane's sign-off and
  revision B's lane ECO; its detailed routing took 57 min at 8 threads
  against 46 min alone) wrote a final database, DEF and netlist
  byte-identical to the signed-off top's. Its GDS differs from the
  signed-off GDS file.

Memory: the run failed
~~~~~~~~~~~~~~~~~~~~~~

Revision B's lane ECO waited for free memory and then routed beside the
top's detailed routing: 29.0 GB and 9.5 GB, 38.9 to 40.3 GB in use on the
machine at 13:11 to 13:13. The top's layout then ended, its sign-off run
started beside the ECO's router, and at 13:24 (46 GB in use) the kernel
stopped the router::

   Completing 90% with 321 violations.
   Killed
   make[2]: *** [mk/revb.mk:99: build/revb/ahm_lane/final/ahm_lane.odb] Error 1
   make[1]: *** [mk/signoff.mk:62: so-revb-lane] Error 2

``make`` let the top's sign-off run go on and started no other stage, so
this run ends without revision B, the own checks or the hand-offs. The
schedule of ``mk/signoff.mk`` was changed after it (486bbaf): revision B's lane ECO now follows the lane's layout directly,
beside the top's early layout stages; the two lane sign-off runs follow it,
side by side; each top sign-off run starts only when no other sign-off run
or router is left; and the own checks and hand-offs follow the last top
run. A second run with it, from a clean clone of edf8fe5, failed on
another cause (below).

The whole run's length, as estimated then
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rest of the critical path is the top's sign-off and revision B's top
sign-off, one after the other (1 h 56 min at ``-j 6`` for
revision B's top, this pass; each peaks at 35 to 37 GB, measured on revision
B's run, so two cannot overlap in 48 GB), and revision B's hand-off. From
the stages measured here, the whole run takes seven and a half to eight
hours on this machine with the new schedule, against the bound of about
five. The top's two sign-off runs,
about four of those hours, are the cause: DRC takes 6,700 s of each at
``-j 6`` (558 windows), and their memory keeps them apart.
The third run (above) took 1 h 23 min and 1 h 24 min for the two top
sign-off runs, and ended its last sign-off run 5 h 25 min after its start.

Second run, with the memory-safe schedule
-----------------------------------------

``make signoff`` in a clean clone of edf8fe5, ``build/`` linked to an empty
folder, started at 13:36 on 2026-12-27. Its stage log:

.. include:: clean_run2_times.rst

With nothing beside it, the lane's layout took 1 h 22 min (1 h 33 min in the
first run, beside a CI run). The run then failed as its two next stages
started side by side: both sub-makes checked the lane's synthesis stamp at
once, and one took the other's new file::

   mv: cannot stat 'build/ahm_lane/synth/inputs.sha256.new': No such file or directory
   make[2]: *** [Makefile:62: build/ahm_lane/synth/inputs.sha256] Error 1
   make[1]: *** [mk/signoff.mk:78: so-top-layout] Error 2

so the top's layout never started. Revision B's lane ECO, which ``make``
let go on, routed beside nothing else at 27 to 28 GB; its first routing
session stopped at the pin without access that revision B's signed-off ECO
met too (``DRT-1231`` at ``u_wgt2/read_data[28]_reg/D``), and its second
session was stopped at 15:58 with the run. Every stamp is now written
through a file of the writing shell's own and replaced only on a change
(a6d980a); three makes checking one stamp at once, five times over, and two
on a changed input left one correct stamp and no stray file. Neither the
fix nor the schedule has been run in a whole ``make signoff``.
