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

Third try: register taps at the lane columns
--------------------------------------------

Commit f5dc78c. The second try's placement (the same stage at density 0.35,
which gave the same placement report: setup +1.4 ps, hold +43.2 ps), then
the tree stage with ``SPINE_TAPS`` (set by the top's clock-tree rule with
``TOP_PLACE_SPINE=1``), the clock-leaf stage and the global-route stage:
each stage's script run with its make rule's settings, at 4 threads and at
the lowest CPU priority in a memory group of 10 GB, beside a whole ``make
signoff`` of a166cd4, with the lane's views of the release.

Cause addressed. On the spread placement the units' flops stand up to 400 um
from the root, where the taps of the top's register trees stood. With
``SPINE_TAPS`` the plain flops take one tap beside each lane column's H-tree
buffer, chosen by the flop's x, so that no plain flop is more than about
100 um from its tap; the groups are balanced to the goal (the lanes'
register arrival less 30 ps) each at its own tap or behind its gate, with no
shared chain. Two drafts were dropped on the tree stage's own lines:

- with the clock gates' taps at the columns too, the gated groups arrived
  at 503.7 to 551.0 ps against a goal of 437.5 ps, since the column nets
  come about 100 ps after the root net and a gate's tree spans its unit
  along the spine; the gates keep their taps at the root;
- the balancing of the root net counted the H-tree as one group (its plain
  taps now hang below it) and put five delay buffers ahead of the west pair
  (lane clock pins at 527 ps); the H-tree is now left out of the groups, and
  the first pass puts in at most two buffers a group, because the step
  carried over from the gated nets (18.8 ps) was short of the 23 to 24 ps
  that the groups took.

.. list-table::
   :header-rows: 1

   * - figure
     - release top
     - third try
   * - tree stage: lane clock pins at SS
     - 233.5 to 234.8 ps
     - 250.7 to 268.2 ps
   * - tree stage: the ingress's gated groups before balancing
     - 310.3 to 358.0 ps
     - 414.2 to 461.6 ps
   * - tree stage: the top's clk flops at SS, min, mean, max
     - 449.4, 463.4, 505.8 ps
     - 459.7, 482.1, 528.0 ps
   * - tree stage: setup, hold (placement parasitics)
     - +2.3, +12.0 ps
     - -69.1 ps (the ingress clock gate's enable), +11.9 ps
   * - clock leaves: delay buffers; leaves at SS, FF after balancing
     - 119 on 119 leaves; 470.6 to 521.0 ps at SS
     - 29 on 29 leaves; 496.1 to 549.7 ps, 311.9 to 359.0 ps (lane
       registers at 506.6, 349.0 ps)
   * - global routing: extra iterations to remove overflow (``GRT-0102`` lines)
     - 14 (the stage-by-stage build)
     - 27
   * - global-route stage: setup, hold after repair
     - +8.2, +6.2 ps
     - -56.3 ps (one endpoint, the ingress clock gate's enable), +12.0 ps
   * - global-route stage: max slew
     - met
     - one clock pin, 349.2 ps against 320 ps (a 17-flop leaf of the
       merge's gated clock spanning 206 um along the spine)

.. image:: ahm_top_spine3_grt.png
   :alt: top after the third try's global-route stage: the units fill the spine from about x = 160 to x = 680 um over its full height

The register tree now meets the insertion limit with margin (latest leaf
549.7 ps at SS against 595 ps), and the one setup miss left is the ingress
clock gate's enable, which comes straight from the stream ports
(``s_axis_tvalid`` through four gates). The ingress's 2,277 cells span x =
201 to 700 um along the spine (its pins are at x = 402 to 409 um), so its
gated tree is about 250 to 300 ps deep and its gate is clocked at about
230 ps, while the port's budget counts from the top flops' mean arrival
(558.9 ps); the path then crosses 230 um of wire from the pin (99.6 ps in
one repeater stage). The clock-leaf stage moved both of the gate's delay
buffers ahead of it (-110.4 to -87.6 ps on its estimates) and had none
left to move. The run was stopped after the global-route stage.

Open
----

The spine item stays failed on the released top after these three tries.
What limits it: with every unit in a spine 30.24 um high, a placement
compact enough for the top's clock (the first try) leaves no room for the
crossing nets, and one spread along the spine (the second and third) puts
the ingress's flops hundreds of micrometres from its stream pins and its
clock gate, whose enable comes from those pins. A placement region that
holds the ingress within 100 um of its pins' x was probed on the same
placement stage (a development script, not committed: an odb region and
group over the spine from x = 305.7 to 505.7 um holding the ingress's 2,102
cells): global placement stopped at its first iteration with ``[ERROR
GPL-0304] RePlAce diverged at initial iteration``, also with
``-init_density_penalty 0.00001``, and without the group it ignored the
region. Not tried: an ingress clock gate cloned per group of its flops,
with the enable logic at the pins.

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


``flow/pnr/top_cts.tcl`` takes its new steps only with ``SPINE_TAPS``. Its
script at f5dc78c, run without the option on the placed and stitched top of
the whole ``make signoff`` of a166cd4 (its ``3_scan.odb``, views and
constraints, copied; 8 threads, as that run's top layout), wrote a
``4_cts.odb`` and ``4_cts.rpt`` byte-identical to that run's (``cmp``,
``diff``).
