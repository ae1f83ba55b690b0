One make signoff from a clean checkout
======================================

``make signoff`` was started at 10:09 on 2026-12-27 in a clean clone of
aef9ce9, with ``build/`` linked to an empty folder, on this machine (15
cores, 48 GB). The run was still going when this record was written; the
table below is the stage log as it stood then, and the record is to be
completed from the same log.

``make signoff`` (``mk/signoff.mk``) runs the stages that do not depend on
each other side by side, at the thread counts that built the signed-off
databases (lane layout 10, top layout 8, revision B's lane ECO 6), with the
top's two sign-off runs one after the other (``-j 6`` each) and each level's
run with ``--record``.

Stage times
-----------

.. include:: clean_run_times.rst

"No end in the log" marks a stage that was still running when the table was
made (the whole run, the top's layout and revision B's lane ECO).

What the run reproduced
-----------------------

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

Memory
------

Revision B's lane ECO waited for free memory and then routed beside the
top's detailed routing: 29.0 GB and 9.5 GB, 38.9 to 40.3 GB in use on the
machine at 13:11 to 13:13, the highest of the run so far.

The whole run's length
----------------------

The rest of the critical path is the top's layout (1 h 17 min from its
floorplan to detailed routing on the sixth pass, alone), its sign-off and
revision B's top sign-off, one after the other (1 h 56 min at ``-j 6`` for
revision B's top, this pass; each peaks at 35 to 37 GB, measured on revision
B's run, so two cannot overlap in 48 GB), and revision B's hand-off. From
the stages measured here, the whole run takes about seven hours on this
machine, against the bound of about five. The top's two sign-off runs,
about four of those hours, are the cause: DRC takes 6,700 s of each at
``-j 6`` (558 windows), and their memory keeps them apart.
