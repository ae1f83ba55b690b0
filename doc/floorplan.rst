Inlay-AHM floorplan, clocking and power
=======================================

The block was planned as one die of 530 x 340 um. The first synthesis
corrected that to 816 x 331 um (see Size at the first synthesis). Eight copies of the hardened lane
``ahm_lane`` stand in two rows of four, facing a horizontal spine 30 um high
that holds all units of ``ahm_top``. The lane is built once and placed eight
times. The sizes below are planned figures. They are confirmed or corrected at
the first synthesis and at placement, and the records of those runs give the
measured values. Figures that rest on the kit's typical-only SRAM views are
marked as estimates.

Lane outline
------------

The lane outline is a rectangle sized for 53% starting utilisation, counting
standard cells and macros against the core. Its height is set by the weight
macros and its width by the area of the turnaround loop.

The eight ``u_wgt`` macros (fakeregfile_128x64, 8.36 x 33.6 um in the kit's
LEF) are stacked in two columns of four. A column of macros is 4 x 33.6 = 134.4
um high, and about 10.6 um more is left for the gaps between macros and for the
keep-outs at the core edges, so the lane is planned at 145 um high. The four
64x64 macros (fakeregfile_64x64, 8.36 x 28.0 um) take 112 um of one column and
do not set the height.

The area comes from the multiplier inventory that the turnaround needs. The
array computes 12 real 16 x 16 products a cycle (projection, residual and
update of one rank). The gain unit forms ``h = P y`` one column a rank as each
``y_c`` completes, which takes 11 to 14 real 32 x 16 products a cycle. A 16 x
16 product is counted as 256 AND2x2 and 240 FAx1 cells (71 um2, taken as 75),
and a 32 x 16 product as twice that.

.. list-table:: Lane area inventory (estimate)
   :header-rows: 1

   * - item
     - count
     - area each (um2)
     - area (um2)
   * - fakeregfile_128x64
     - 8
     - 280.9
     - 2,247
   * - fakeregfile_64x64
     - 4
     - 234.1
     - 936
   * - flops, as the kit's scan flop SDFHx1
     - 5,500
     - 0.365
     - 2,005
   * - real 16 x 16 products of the array
     - 12
     - 75
     - 900
   * - real 32 x 16 products of ``h = P y``
     - 14
     - 150
     - 2,100
   * - adders, reciprocal, control and buffers (allowance)
     -
     -
     - 1,100
   * - total
     -
     -
     - 9,300

At 53%, 9,300 um2 needs a core of 17,500 um2, or 121 um at a height of 145 um.
The lane is planned at 120 x 145 um (17,400 um2, 53.4%). The outline is fixed
at the first synthesis from the synthesized cell area and the macro area at
53%. A width that differs from 120 um then changes the die width by four times
the difference. The estimate is corrected in the open and the design is not
padded or cut to meet it.

Size at the first synthesis
---------------------------

The first synthesis gave 82,913 cells for the lane (77,245 without buffers and
ties, 8,825 flops) and about 24,000 for the top, against estimates of 27,000
and 16,000. The block therefore holds about 690,000 cells rather than 232,000.
Most of the difference is in the gain unit, whose column of 32 x 16
products, denominator, reciprocal and matrix update take about 50,000 cells
as Booth multipliers with carry-save trees, and in 8,800 flops against 5,500
planned. With the flops swapped for scan flops the standard cells take
11,587 um2 and the macros 3,183 um2, 14,770 um2 in all. At 53% the lane core
is 192.24 x 144.99 um, so the lane outline is 193.1 x 146.1 um. The height
still follows from the weight columns. The top die follows as 4 x 193.1 um of
lanes, three channels of 11.66 um and two margins of 4.32 um, or 816.0 um, by
2 x 146.1 um of lanes, a spine of 30.24 um and two margins, or 331.0 um. The planned figures in the rest of this document stand
as the derivation, and these replace them as the outline.

Since the RTL freeze the outlines are fixed: 193.104 x 146.070 um for the
lane and 816.048 x 331.020 um for the top. A netlist change then moves the
lane's utilisation, which the floorplan check holds between 45% and 65%,
and not the die. Without local clock gates the lane starts at 55.7%.

Lane arrangement
----------------

The lane is described as placed R0, with its spine edge to the north. All macro
pins are on M4 along one short side (the west side at R0), so macros are
mirrored but never rotated.

.. list-table::
   :header-rows: 1

   * - instances
     - orientation
     - place
   * - four ``u_wgt`` macros
     - MY
     - west column, pins facing east to the array
   * - four ``u_wgt`` macros
     - R0
     - second column, pins facing west to the array
   * - ``u_ring_lo``, ``u_ring_hi``
     - R0
     - east edge, north end, near the ports
   * - ``u_pmat``, ``u_health``
     - R0
     - east edge, south of the ring macros

The weight update array sits between the two weight columns. The gain unit, the
health accumulators and the ring control fill the band between the second
weight column and the east macros. The three macro columns take 25.1 um of
width, and the array and the band share the rest. East-west nets cross the
second weight column on M6, above the macros' M4 obstructions.

A strip of about 2 um along each macro pin edge is kept clear of logic. The
kit's macros need about 50 ps of hold buffering on each input at each corner,
which is about five buffers an input, and they must sit next to the pins.

The lane has 266 pins (197 inputs and 69 outputs), all on the north edge. They
are placed on M5 two tracks (96 nm) apart, which takes about 25.5 um centred on
the edge, with ``clk`` at the centre.

Top arrangement
---------------

Each lane column is one south lane and the north lane above it, so column *c*
holds ``u_lane``\ *c* and ``u_lane``\ *c+4*, matching the column arbiters.

.. list-table::
   :header-rows: 1

   * - instances
     - orientation
     - lower left corner (um)
   * - ``u_lane0`` to ``u_lane3``
     - R0
     - x = 10, 140, 270, 400, y = 10
   * - ``u_lane4`` to ``u_lane7``
     - MX
     - x = 10, 140, 270, 400, y = 185

The north lanes are mirrored so that their pins also face the spine. The
channels between neighbouring lanes are 10 um wide (the limit is 12 um), and a
margin of 10 um is kept at each die edge. The die width is 4 x 120 + 3 x 10 + 2
x 10 = 530 um and its height 2 x 145 + 30 + 2 x 10 = 340 um. The spine runs
from y = 155 to y = 185 over the whole width. The channels carry routing, power
and clock buffers only, and placement blockages keep the top's cells out of
them and off the lanes.

The spine height is set by routing, not by area. The top's 16,000 cells (an
estimate) include about 7,000 flops, which take 2,600 um2 at 0.365 um2 each.
With about 9,000 logic cells at 0.25 um2 the total is near 5,000 um2, a third
of the spine's 15,900 um2. No signal runs east-west over a lane, so all nets
between the spine centre and the outer columns run along the spine on its
horizontal layers. The cut counted is the one just east of the centre, between
the central units and columns 2 and 3.

.. list-table:: Nets crossing the spine beside the centre
   :header-rows: 1

   * - nets
     - count
   * - column streams of columns 2 and 3 (64 data, kind, valid, ready)
     - 134
   * - snapshot broadcast (128 data, beat 4, subband 3, symbol 10, close)
     - 146
   * - per-lane strobes of four lanes (``snap_valid``, ``lane_wake``,
       ``snap_credit``, ``cfg_init_valid``)
     - 16
   * - common configuration (``cfg_beta``, ``cfg_inv_beta``,
       ``cfg_init_all``, ``cfg_init_subband``)
     - 36
   * - per-lane configuration of four lanes (``cfg_adapt``, ``cfg_floor``)
     - 24
   * - ``rst_n``, ``scan_en`` and four lanes' chain ports
     - 18
   * - total
     - 374

In 30 um, M4 offers 625 tracks (48 nm pitch) and M6 offers 468 (64 nm), so
1,093 tracks in all. M2 is left to the pin access of the spine's own cells. The
crossing nets take 34% of the M4 and M6 tracks, which leaves two thirds for the
units' local wiring and the clock branches on the same layers. A 20 um spine
would offer 728 tracks and the crossing nets would take 52%, which is why the
spine is 30 um.

The top's pins are on two edges. Each group is centred on the central channel
of its edge (x = 265 um), so its buses reach the spine through that one
channel. The 10 um margin at the die edge carries the nets that sit outside the
channel's width.

In the layout the margins are 4.32 um, and rows run along both of them over
the whole die width, so that repair can buffer the nets that pass from one
channel to the next there. Without them the scan net of an eastern lane ran
195 um along the south margin with no row to take a buffer, and its slew
reached 565 ps (run record "Fourth layout pass of the top").

Each port's buffer stands at its pin. Global placement had put the stream
inputs' buffers beside their loads, up to 129 um north of their pins in the
central channel, where the port's own driver saw the whole wire (336 ps at
SS against 320 ps). The placement stage now moves every port buffer to its
pin before repair, which then buffers the wire on the far side, and
legalisation puts it in the rows nearest the pin (run record "Fifth layout
pass of the top").

The spine is meant to hold every unit, but the released top does not: global
placement pulled the ingress into the south central channel and the APB
slave, registers, report arbiter and part of the merge into the north one,
beside their pins, and ``make check-floorplan-final`` (part of ``make
own-checks``) finds 3,322 of the top's unit cells outside the spine on the
released top. The check lets a buffer or inverter that the flow inserted
stand in a channel or margin (port buffers at their pins, repeaters, repair,
hold and clock buffers), and fails on any other cell there. A placement that
keeps every unit in the spine (``make TOP_PLACE_SPINE=1``: blockages below
and above the spine during global placement) passes the check at placement,
but packs the units over the spine's full height for about 275 um about the
centre, where the crossing nets run; its clock-leaf stage and global routing
did not close (setup -205.5 ps after the global-route stage's repair). At a
lower placement density the units spread along the spine and the top's
register tree grew past the insertion limit (latest leaves 619.5 ps at SS;
setup -80.8 ps). A third try gave the plain flops register taps at the
lane columns: the leaves then met the limit (latest 549.7 ps at SS), but
the ingress, spread over 500 um of the spine, left its clock gate's enable
from the stream ports 56.3 ps short after the global-route stage. So the
flow keeps the earlier placement and this item stays open (run record
"Spine placement of the top, first attempt").

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - width on M5 at 96 nm
   * - south
     - ``s_axis_*``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 186
     - 17.9 um
   * - north
     - ``m_axis_*``, ``irq``, ``pclk``, ``presetn`` and the APB ports
     - 150
     - 14.4 um

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - power
   * - lane
     - M1 to M6
     - M1 rails, M5 and M6 straps, M5 straps over the macros' M4 supply pins,
       supply pins on M6
   * - top
     - M1 to M7, with M7 (vertical) also crossing the lanes
     - M1 rails and M5, M6 straps in the spine and channels, M7 straps down
       to the lanes' M6, M8 and M9 straps

Clock
-----

The ``clk`` pin is on the south edge at x = 265 um. The trunk runs north
through the central channel to the spine centre (170 um), and an H-tree then
branches east and west (130 um), to the four column centres (65 um), and north
and south to the eight lane clock pins (15 um). The lane clock pins sit at the
centre of each lane's spine edge, and neighbouring columns are 130 um apart, so
each branch is 210 um long. The trunk and branches are routed on M6 and M7 with
double spacing.

Each lane's clock root is one clock gate at its clock pin. It opens for a
pending or running pass, sweep or initialisation, a queued snapshot or token, a
non-empty output queue, ``lane_wake``, reset and a configuration event. The
ingress raises ``lane_wake`` two edges before a beat reaches the lane. The
capture registers of ``rst_n``, ``lane_wake``, ``snap_close`` and the ``cfg_``
ports are on the ungated clock, ahead of the gate.

The SRAM clock pins are disconnected before clock tree synthesis and hung on
the register tree afterwards. Left connected, the tree builder puts the macros
on a separate tree, clocked well ahead of the flops, and hold repair then runs
away. The top's register tree is built by the tree builder from taps of the
H-tree and balanced to the lanes' internal latency, with few, coarse clock
gates (merge and ingress).

The trunk, H-tree and the repeaters towards distant clock gates are SLVT
buffers. With LVT buffers the lane clock pins were reached at 280 ps once
extracted, and a lane's latest macro at 607 ps, past the limit. The tree
stage balances the top's register groups on placement estimates at SS, which
came out 30 to 100 ps faster than global routing. A stage after global
routing therefore balances the top's register leaves again, at SS and FF,
to the lanes' mean register arrival (the lane pin's arrival plus the
latency that the lane's views give at that corner). It removes delay
buffers above late groups, adds delay buffers behind early leaves, and
moves delay from behind a clock gate to ahead of it where the gate's enable
lacks setup slack (run record "Fourth layout pass of the top"). Where a
leaf's flops see more than 65 ps of slew at SS on global-route parasitics,
the delay buffer at the leaf's head becomes a BUFx12, as the tree's own leaf
drivers are; a BUFx4 there gave 84.9 ps at TT on a leaf 93 um wide, against
the 60 ps limit (run record "Fifth layout pass of the top").

.. list-table:: Insertion delay at SS
   :header-rows: 1

   * - part
     - planned, ps
     - measured, ps
   * - ``clk`` pin to the lane clock pins (trunk and H-tree)
     - 320
     - 218 (late, extracted)
   * - lane clock pin to its flops (mean, late span)
     - 240
     - 227, 69
   * - lane clock pin to its latest macro clock pin
     - 
     - 334
   * - margin
     - 35
     - 42
   * - limit
     - 595
     - 595

The measured figures come from the lane's fifth and the top's fourth pass
(run records "Fifth layout pass of the lane" and "Fourth layout pass of
the top") and from flat timing on both, which gives 468.5 to 552.6 ps at SS
over every clock pin, the latest a lane's ring macro. Before the trunk and
H-tree were SLVT, the lane pins were reached at 280 ps and that macro at
607 ps. The top's own registers are balanced to the lanes' mean register
arrival at SS and at FF, and the flat skew is 84.1 ps at SS and 92.7 ps at
FF.

.. list-table:: Skew (planned)
   :header-rows: 1

   * - between
     - ps
   * - flops and macros of one lane
     - 40
   * - the eight lane clock pins
     - 10
   * - the top's own flops
     - 25
   * - the top's flops and the lanes' flops
     - 25
   * - limit
     - 100

Power grid and IR drop
----------------------

The lane has M1 rails, M5 straps at a 2.7 um pitch, M6 straps (0.416 um wide)
at a 5.4 um pitch, and M5 straps across the macros' M4 supply pins. Its
supply pins are its M6 straps. The top adds M7 straps that
land on the lanes' M6 and on the spine's grid, and M8 and M9 straps above them.

The lane's abstract gives each M6 strap as one pin shape for each of the
lane's own M5 to M6 vias on it, the places where its current enters the strap.
The drop analysis draws a block's current from the middle of each pin shape,
so an abstract with whole straps put all of a lane's current on one column at
its centre, and the top's drop at the lanes read 52.8 mV on VSS. Neighbouring
shapes overlap by 0.6 um, more than an M7 strap's width, so that the top's
grid finds each crossing whole within one shape and its via arrays are the
same as on whole straps.

The top is fed on M9 from the parent's bump array, which has one VDD and one
VSS bump every 50 um, the two rails offset by half a pitch, so 119 VDD and 96
VSS bumps fall on the die. M8 and M9 carry only power. Their straps are
1.5 um wide and alternate between VDD and VSS at a 5 um pitch, 1.0 um apart,
so each 16 um pad covers about three straps of its rail. The drop analysis
feeds each bump only over its pad footprint on the straps under it, not over
whole straps. With one strap of each rail every 20 um on M8 and 25 um on M9,
the lanes' current, spread evenly over their vias, dropped 4.7% on VSS on its
way to the bumps, most of it along M9.

.. list-table:: Static IR drop budget, at the typical supply of 0.7 V
   :header-rows: 1

   * - level
     - share
     - mV
   * - lane, from its M6 pins
     - 1.0%
     - 7
   * - top, from the bumps to the lane pins and spine cells
     - 2.0%
     - 14
   * - limit
     - 3.0%
     - 21

The drop analysis counts each SRAM macro at the power of its Liberty clock
pins (about 5.3 mW at 983.04 MHz) plus the 1.2 mW estimate of its array, about
6.5 mW a macro. The grid is built to the split at that figure, so the 12
macros of a lane count 78 mW and the 96 of the block 624 mW. At 0.7 V that
alone is 0.89 A. Standard-cell power comes from the ``workload`` run. With it,
a lane draws 108 mW and the block 869 mW, or 1.24 A, about 10 mA a VDD bump
and 13 mA a VSS bump. The lane's drop is highest beside the weight macros, whose
clock buffers and supply pins share the straps, which is why its M5 pitch is
half the M6 pitch and its M6 straps are wide.

The top's spine rows keep one row height more than the halo from the lanes'
north and south edges. The grid keeps its vias 0.54 um from a lane, so a row
rail on that line had no via to the straps and its cells were fed only
through the rail's far ends (a 16.8% drop at the spine's south row).

Idle power
----------

The radio idles through each downlink slot with no snapshots and APB quiet. In
that state standard-cell power must be at most 15% of the standard-cell power
of the sustained workload. The lane root gates carry most of this. Once a lane
has drained, its gate closes and only the gate and its ungated capture
registers still see the clock. Gates on the merge and on the ingress stop the
largest blocks of top flops, and the H-tree, the top's remaining register tree
and the register file stay clocked.

The root gate sits inside the lane's 240 ps insertion budget, so idle power and
the insertion limit are traded in one place. The idle figure is measured by the
project's power script on an interval of the ``wake`` run in which all lanes
are gated and APB is quiet.

Threshold voltage
-----------------

At most 28% of the cells of each level are SLVT. Synthesis is given LVT as its
first flavour, so flops and clock buffers are LVT and SLVT is left to the paths
that need it. The share is counted on the final netlist of each level.

Scan
----

The mode ``shift`` has ``scan_en`` at 1 and both clocks at 100 MHz. The test
enable of each clock gate is ``scan_en``, the lane root gates included, so
chains shift through the gates. ``scan_en`` and the chain ports are buffered at
the lane boundary, never registered.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - contents
     - length (estimate)
   * - 0 to 15
     - ``clk``
     - lane *k* holds chains 2k and 2k + 1, balanced, on its ``scan_in[1:0]``
       and ``scan_out[1:0]``
     - 2,750 flops
   * - 16
     - ``clk``
     - the top's ``clk`` flops
     - 7,000 flops
   * - 17
     - ``pclk``
     - the top's ``pclk`` flops
     - 90 flops

No chain mixes clocks. Only the synchroniser flops and the clock gate latches
stay off the chains, and no chain ends on a synchroniser's first stage. The
kit's scan flop has only a QN output, so the data inverts at each stage. Chain
16 is the longest because it holds the merge's 4,096 sum bits.

Lane port budgets
-----------------

Each lane port except the scan ports is registered on both sides, so a boundary
path runs from a register in one level to a register in the other in one
period, less the 30 ps setup uncertainty (987 ps at 983.04 MHz). Budgets count
from the mean clock arrival at the registers, and the top's flops are balanced
to the lanes' within 25 ps.

The lane's side of such a path is a pin, a buffer and a register placed by the
pins. The top's side carries the wire along the spine, up to 210 um from a
register at the spine centre to the outermost lane pins. The top therefore gets
60% of the period and the lane the rest.

.. list-table::
   :header-rows: 1

   * - lane ports
     - input and output delay, max
     - min
     - left to the lane in ``func``
   * - ``rst_n``, ``lane_wake``, ``snap_*``, ``cfg_*``, ``out_*``
     - 60% of the period (610 ps)
     - 0
     - 377 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 50% of the period (509 ps)
     - 0
     - 478 ps

The scan ports are plain buffered wires on the top's side, up to about 400 um
from the south pins, and get half the period (5 ns in ``shift``). The lane
keeps at least 6 ps of hold margin inside, because flat timing reads hold
inside a hardened block a few picoseconds worse than the block alone.
