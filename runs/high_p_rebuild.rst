Second layout run of the high-P rule (unfinished)
=================================================

The RTL is that of 48c82e3 (the high-P restart); the flow is that of
0d423f4 and the cases those of a4ab830, as they stand at bb8c732. The build folder of the first run (:doc:`returning_after_scene`,
"The layout") did not survive the machine, so every stage ran again from
the committed files.

Machine: 15 cores (Intel Xeon at 2.00 GHz), 48 GB, `build/` linked to an
empty folder.

Commands, in the main checkout at bb8c732:

- ``make -j2 NUM_CORES=4 synth-lane synth-top``, 22:43 to 22:56 on
  2026-12-31 (13 min), by hand ahead of the whole run; ``make signoff``
  then found both netlists current, so its synthesis stage took no time.
- ``make signoff``, started 22:57 on 2026-12-31.

Stage times (from ``build/wall_times.tsv`` as it stood when the run was
stopped on 2027-01-01; a stage with no end in the log was still running
then):

.. include:: high_p_rebuild_times.rst

What each stage gave
--------------------

- Lane layout (10 threads, alone on the machine): placement to global
  routing 49 min; global routing read +8.9 ps of setup and +8.8 ps of hold.
  Detailed routing 1 h 29 min, 0 violations, peak 29.8 GB. The setup stage
  (``5_3_vt``) read +13.5 ps at SS and +3.1 ps of hold at FF and made no
  swap, the same figures as the first run, whose lane signed off (SIGNOFF
  PASS, 28 checks). The two runs' databases were not compared: the first
  run's are gone.
- Revision B's lane ECO (6 threads, from 01:34): the cone and the edits
  (81 cells in the cone's report) were done at 01:47. Its routing, which
  re-runs the router over the whole lane at about 28 GB, stopped twice at
  a pin without an access point (DRT-1231; attempt 1 at
  ``u_wgt1/write_data_q[22]_reg/SE``, attempt 2 at
  ``u_wgt3/read_data[32]_reg/D`` and ``u_wgt4/read_data[62]_reg/SI`` at
  the start of its second optimisation iteration, with 273 violations
  left); the first ended at 02:18, the second at 03:44. The stage takes
  the wires off those nets and routes again, and its third attempt was running when the
  run was stopped.
- Top layout (8 threads, beside revision B's router, from 01:34):
  floorplan to global routing 43 min. Detailed routing from 02:17: 10,801
  violations after its first pass (45 min), 1,085, 612 and 2 after the
  first three optimisation iterations (2 still at 04:17); it was still
  running when the run was stopped.

Not run: the lane sign-off runs (the schedule starts them after revision
B's ECO, for memory), revision B's equivalence, scan shift and views, the
top's ECO, clock, setup and final stages, revision B's top, the top
sign-off runs, ``make own-checks`` and both hand-offs. So this run adds no
sign-off result to the first; the closure stages of 0d423f4 have still not
run on a finished top.

Time
----

At this pace the whole run takes well over eight hours on this machine,
so it has to resume on a kept build folder (its stages start again only
where their inputs' content changed). The lane's layout took 2 h 37 min alone (1 h 00 min in the run
at a166cd4, on a machine of the same size), and the top's detailed
routing took 45 min for its first pass beside revision B's router (the
whole of it 46 min alone at the release). From the stages seen here, the
lane sign-off runs would start about six hours into the run and the
top's sign-off runs, which follow them and the top's closure stages, about
seven, with two top sign-off runs (50 and 53 min each at a166cd4) and the
own checks (49 min) still to come.
