Spine placement of the top, first attempt
=========================================

The floorplan check of the top (``make check-floorplan-top``) fails its
spine item on the release's top: the architecture's floorplan puts every top
unit in the spine and gives the channels between the lanes to routing, power
and buffers, but global placement pulled the units that talk to the pins
into the central channels. This record is the first attempt to place them in
the spine. It was judged at placement and global routing and stopped there;
the top's flow in ``make signoff`` is unchanged by it (the placement stage
takes the new steps only with ``TOP_PLACE_SPINE=1``).

Where the top's cells stood
---------------------------

On the release's placed top (``build/ahm_top/place/3_place.odb`` of the
release run, byte-identical to the sixth pass), cells outside the spine band
(150.39 to 180.63 um), by unit and region, 3,915 in all (counted by a
development script over the database, which is not committed):

.. list-table::
   :header-rows: 1

   * - region
     - cells
   * - north central channel: ``u_merge``
     - 1,003
   * - north central channel: ``u_registers``, ``u_apb_slave``,
       ``u_report_arbiter``, ``u_apb_reset_sync``, glue
     - 1,141
   * - north central channel: port buffers, repair buffers
     - 218
   * - south central channel: ``u_ingress``, ``u_reset_sync``, ``u_merge``
     - 1,226
   * - south central channel and margins: port and repair buffers
     - 317
   * - tie cells
     - 10

The ingress sits under its stream pins, and the APB slave, registers and
report path under theirs, in channels 11.66 um wide and 146 um long.

The check's spine item
----------------------

As written, the item failed on every cell outside the spine, port buffers
included, while the electrical sign-off wants each port's buffer at its pin
(run record "Fifth layout pass of the top"), and the pins sit at the die
edge under the channels. The item now follows the architecture's wording
(the channels carry routing, power and clock buffers): a buffer or inverter
that the flow inserted (a name whose last part synthesis did not give; it
names its cells ``_N_`` and its flops ``*_reg``) may stand outside the
spine, and any other cell there is a miss. On the release's placed top the
item still fails::

   FAIL  spine                  3256 unit cells outside the spine: _08_ _09_ {u_apb_slave/hold_address\[0\]_reg} u_apb_reset_sync/_4_ u_apb_reset_sync/_5_

The same check now runs on the final databases of both levels as part of
``make own-checks`` (``make check-floorplan-final``). On the release's final
databases the lane passes all 15 items and the top fails the spine item with
3,322 unit cells outside the spine.

Change tried
------------

``flow/pnr/place.tcl`` with ``PLACE_SPINE_ONLY`` (set by the top's placement
rule with ``TOP_PLACE_SPINE=1``): two placement blockages cover the core below
and above the spine band while global placement runs; the cells that global
placement still leaves in a blockage (it allows overlap within its overflow:
the APB slave's address flops, the APB reset synchroniser and its tie cells)
move to the nearest spine row of their column and are legalised with the
blockages in place; the blockages then go, so that the port buffers move to
their pins and repair buffers the wires to them, in the channels::

   [INFO FLW-0092] placement blockages outside the spine band 150.390 to 180.630 um
   [INFO FLW-0093] 269 cells moved from the channels and margins into the spine

Two drafts failed the check first: without the move, 23 unit cells stayed in
the north channel; with the move but legalised after the blockages had gone,
two of the APB reset synchroniser's cells were put one row above the spine
and its four tie cells stayed where global placement had left them.

Results
-------

Commit 95fb22c, ``make NUM_CORES=8 final-top`` (with the lane's views and
databases of the release), stopped during detailed routing. The
global-route probe is a development script, not committed: global routing as
the global-route stage routes (same layers, adjustments and iterations),
then ``estimate_parasitics -global_routing`` and ``report_worst_slack`` with
ideal clocks, on each placed database at 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - release top
     - spine placement
   * - spine item (``make check-floorplan-top``)
     - FAIL, 3,256 unit cells outside
     - PASS, 628 inserted buffers in the channels and margins
   * - placement: setup, hold (placement parasitics)
     - +7.6, +13.9 ps
     - +12.6, +42.3 ps
   * - global-route probe, ideal clocks: setup
     - +14.3 ps
     - +0.6 ps
   * - clock leaves: delay buffers, leaves at SS after balancing
     - 119 on 119 leaves, 470.6 to 521.0 ps
     - 612 on 527 leaves, 471.0 to 616.7 ps
   * - worst leaf-buffer slew at SS that the leaf stage reported
     - 71.6 ps
     - 223.7 ps
   * - global routing: extra iterations to remove overflow
     - 15
     - 51
   * - global-route stage: setup, hold after repair
     - +8.2, +6.2 ps
     - -205.5, -300.5 ps

.. image:: ahm_top_spine_place.png
   :alt: placed top with every unit in the spine: one dense block over the full spine height from about x = 265 to x = 540 um

Cause of the failure. The picture shows the units packed over the spine's
full height for about 275 um about the centre. Placement alone still closes
on global-route parasitics, but the clock-leaf stage
(``flow/pnr/clock_leaves.tcl``) found the leaves 134 ps apart at SS (408.8
to 542.4 ps) and put 612 delay buffers at the leaf drivers inside that
block. Global routing then needed 51 extra iterations and resolved the
overflow by detours: a timing report of the leaf stage's database on global
routing (``-threads 8``) gave ``column_data[41]``, from column 3 to the merge
and the report arbiter, 179 fF and 2,679 ps of wire delay (-3,101 ps setup),
and the stage's own repair started from -762 ps over 521 endpoints. With the
units in the channels, the centre of the spine carried the crossing nets
and the column units only.

Second try: a lower placement density
-------------------------------------

To spread the central block along the spine, the same placement ran at
``PLACE_DENSITY=0.35`` for the top (commit e3983b1, ``make NUM_CORES=3
TOP_PLACE_SPINE=1 PLACE_DENSITY=0.35`` up to the global-route stage, with
the lane's databases of the release; it ran beside a sign-off run of the
released top). Placement: setup +1.4 ps, hold +43.2 ps; the global-route
probe on the same placement gave -34.0 ps at the output ports
(``m_axis_tdata[3]`` and others), whose flops moved away from the north
channel.

.. list-table::
   :header-rows: 1

   * - figure
     - first try (density 0.60)
     - second try (density 0.35)
   * - tree stage: the top's flops against the target of 456.9 ps at SS
     - 467.7 ps
     - 571.3 ps
   * - clock leaves: delay buffers; leaves at SS after balancing
     - 612 on 527 leaves; 471.0 to 616.7 ps
     - 32 on 28 leaves (two passes); 475.2 to 619.5 ps
   * - global routing: extra iterations to remove overflow
     - 51
     - 28
   * - global-route stage: setup, hold after repair
     - -205.5, -300.5 ps
     - -80.8 ps (two endpoints, worst the ingress clock gate's enable),
       +11.8 ps

Spread along the spine, the units took less of the routing, but the top's
register tree grew longer: its flops reached 571.3 ps against the tree
stage's target, and the latest leaves 619.5 ps at SS, over the 595 ps
insertion limit, which the leaf stage cannot mend by adding delay. The run
was stopped after the global-route stage.

Open
----

The spine item stays failed on the released top. Directions from these
two tries: the top's register tree needs taps inside the spine's central
block (its groups and taps were tuned on the released placement), and its
groups balanced on global-route estimates, so that the
leaf stage adds few buffers and spreads those it adds instead of stacking
them at the driver; and the central block should stay below the spine's
full height, leaving rows for the crossing nets (a density limit over the
block rather than one density for the whole top).

The flow without the option
---------------------------

``flow/pnr/place.tcl`` takes its new steps only with ``PLACE_SPINE_ONLY``.
At e3983b1, ``make NUM_CORES=8 build/ahm_top/place/3_place.odb`` without
``TOP_PLACE_SPINE`` (on the release's floorplan and power grid) gave the
release run's placement: its report (``3_place.rpt``) is identical, every
cell stands where it stood, and 8 cells differ in orientation only (DEF
written by ``flow/pnr/write_def.tcl`` and compared by ``diff``), as many as
between the release run's placed database and the one signed off stage by
stage, whose final databases are byte-identical.

