Inlay-AHM integration notes
===========================

``ahm_top`` is a hardened block of 530 x 340 um (planned) in ASAP7 with one
supply. It tracks the array's dominant subspace for up to 64 uplink subbands
and reports per-snapshot residuals and per-chain faults. Snapshots enter on the
south edge and reports, the interrupt and APB leave on the north edge. The
block uses all metal layers up to M9 across its area, so no signal of the
parent may be routed across it. Port behaviour, registers and reset effects are
specified in :doc:`interface`, and the physical plan is in :doc:`floorplan`.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - edge
     - ``func``
     - ``shift``
   * - ``clk``
     - south
     - 983.04 MHz (1017.25 ps)
     - 100 MHz
   * - ``pclk``
     - north
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz

Both clocks must run while their resets are held and whenever a snapshot, an
APB access or a reset can arrive. The block gates its clocks when idle. The
constraints carry 30 ps of setup and 8 ps of hold uncertainty and 5% OCV, and
the source's jitter must fit within them. Insertion delay from the ``clk`` pin
to any flop or macro is at most 595 ps.

.. list-table:: ``clk`` insertion delay, flat, on the lane's fifth and the top's sixth pass
   :header-rows: 1

   * - corner
     - every clock pin (late)
     - skew
     - mean register arrival at the top
   * - SS
     - 478.9 to 577.0 ps
     - 98.1 ps
     - 516.5 ps
   * - FF
     - 290.9 to 390.9 ps
     - 100.0 ps
     - 323.9 ps

The port budgets below count from the top's mean register arrival, so the
parent must balance the registers that face these ports to that arrival.
The flat figures come from ``make flat-timing`` on the sixth pass (run
record "Sixth layout pass of the top"). The mean is the late arrival, in
the top's final database, at the register that the constraints take as
their reference in the sign-off run of that pass
(``u_merge/sums[17][48]_reg`` at SS, ``u_ingress/u_buffer/store[0][80]_reg``
at FF); on the fourth pass it was 480.4 ps and 302.1 ps.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - edge
     - minimum low time
     - clears
   * - ``rst_n``
     - south
     - 50 ns
     - the ``clk`` domain, including the lanes and the configuration
       registers
   * - ``presetn``
     - north
     - 50 ns
     - the ``pclk`` side of the APB bridge

Both are active low, asserted asynchronously and released through three flops
on the clock of their domain. Both clocks must run for the whole minimum time,
because the flops behind the synchronisers have synchronous resets. The two
resets need no order, and either may be pulsed alone. While ``rst_n`` is low,
``s_axis_tready`` and ``m_axis_tvalid`` are low, and APB accesses complete at
once with ``pslverr``. While ``presetn`` is low, ``pready`` is low and the
``clk`` domain runs on.

Start-up
--------

If ``rst_n`` rises between ``clk`` edges *k* - 1 and *k*, the block takes its
first handshake at edge *k* + 3. Each lane then initialises all its memories,
starting at edge *k* + 5 (the lane start) and running 130 edges, so the first
pass can begin at edge *k* + 135. Snapshots may be sent from edge *k* + 3. They
are committed and wait in the lane rings, and ``s_axis_tready`` falls only when
a snapshot is bound for a lane that already holds four.

Configuration after reset should follow this order:

#. Release ``presetn`` and ``rst_n``.
#. Write ``CTRL`` (``WINDOW`` and the interrupt enable), ``BETA``,
   ``DEAD_THRESH``, ``NOISY_THRESH``, ``FAULT_LIMIT`` and ``LANE_CFG[0..7]``.
   The first access after reset must have its setup edge at the fourth ``pclk``
   edge after ``clk`` edge *k* + 2 or later, which is at most 44 ns after
   ``rst_n`` rises. An earlier access fails with ``pslverr``, because the bridge
   still sees the ``clk`` domain in reset.
#. Start the snapshot stream.

``BETA``, ``adapt`` and ``floor`` are sampled once for each snapshot, so writes
made before the first snapshot apply to all of them. ``WINDOW`` should be set
before the first beat 0, since windows count from it. A write to ``INIT``
should wait until the lanes' initialisation after reset has ended, 130 edges
after the lane start. A request made earlier is not lost, but the lane
initialises a second time. Each later initialisation also stops the lane for
130 edges.

Interfaces and budgets
----------------------

Budgets are the delay outside the block, counted from the mean clock arrival at
the block's port registers. The parent's registers on these paths must
therefore be balanced to that arrival. The minimum outside delay is 0, so the
block meets hold at its ports with no help from the parent. Each port is timed
with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - clock
     - outside, in and out
     - left to the block
   * - snapshot ingress (AXI4-Stream, 128 bit)
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata``,
       ``s_axis_tuser``, ``s_axis_tlast``
     - south
     - ``clk``
     - 410 ps
     - 577 ps
   * - report stream (AXI4-Stream, 64 bit)
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata``
     - north
     - ``clk``
     - 560 ps
     - 427 ps
   * - interrupt
     - ``irq``
     - north
     - ``clk``
     - 560 ps
     - 427 ps
   * - APB3
     - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``,
       ``prdata``, ``pready``, ``pslverr``
     - north
     - ``pclk``
     - 5 ns
     - 4.97 ns
   * - scan
     - ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - south
     - ``clk``, ``pclk`` (chain 17)
     - 2 ns in ``shift``; in ``func`` no setup budget
     - 7.97 ns in ``shift``

The front end is adjacent to the south edge and the control subsystem is across
the die, which is why the report stream has the larger outside budget.
In functional mode the chains hold and ``scan_out`` carries no data. Paths
from ``scan_in`` are then false, and ``scan_out`` keeps only its hold check.
The comparison of the final netlist with the RTL, which reads no
``scan_in``, proves every register and output equal with ``scan_en`` at 0,
so ``scan_in`` reaches no register in that mode.
``s_axis_tready`` does not depend on ``s_axis_tvalid``. The report stream has
no ``tlast``, and each beat stands alone.

Interrupt
---------

``irq`` is active high, a level, and driven from a ``clk`` register. It is high
while ``CTRL[16]`` is set and any bit of ``FAULT_STATUS0`` or ``FAULT_STATUS1``
is set. A status bit is set when a chain has been faulty for ``FAULT_LIMIT``
windows in a row (``FAULT_LIMIT`` of 0 sets none). Writing 1 to the set bits
clears them, and ``irq`` falls one ``clk`` edge after the write takes effect.
If the merge sets a bit at the same edge as the clear, the bit stays set. A
parent that samples ``irq`` on another clock must synchronise it.

Idle and wake
-------------

Through a downlink slot the front end sends no snapshots and APB should stay
quiet. Each lane finishes its queued passes, its reports leave, and its root
clock gate closes by itself. The merge and ingress gates close as well. No
register write is needed to enter or leave this state, and APB polling during
the slot raises the idle power. A health window stays open across the slot,
because windows count symbols only from snapshots.

The block wakes on data. The ingress opens a lane's gate two edges before the
first beat reaches it. A lone snapshot needs a projection-only pass before its
update pass, so its report enters the lane output queue 4 + 277 + 272 = 553
edges after the ingress forwards its last beat. Snapshots that follow it
closely run at the normal 277 edges each.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal, signed
off down to 0.63 V at the slow corner. It is fed from the parent's bump array
on M9, with one ``VDD`` and one ``VSS`` bump every 50 um, so 119 ``VDD`` and
96 ``VSS`` bumps fall on the die. The block draws about 1.24 A at the
workload's power. Its M9 straps alternate between the rails every 2.5 um, so
a 16 um pad anywhere over the core covers about three straps of its rail. The
limit on the block's static drop is 3% of the supply from the bumps, of which
2.0% is in the top and 1.0% in the lanes. The parent's drop to the bumps comes
on top. The final bump coordinates must be supplied to the block team, since
the drop analysis uses a regular 50 um array until then.

Standard-cell power at TT with activity from the bench on the final
netlists (``make idle-power``, sixth pass of the top; run record "Idle
power"): 225.3 mW in the sustained workload and 4.36 mW idle, with no
snapshots and APB quiet (1.93%); with revision B's lanes 225.4 mW and
4.43 mW (1.97%, ``make idle-power-revb``). The 96 SRAM macros add an estimated
115.2 mW at full load (below); their idle power is not modelled.

Scan
----

In the mode ``shift``, ``scan_en`` is 1 and both clocks run at 100 MHz. In
functional mode ``scan_en`` must be held at 0. Chain *n* runs from
``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - contents
   * - 0 to 15
     - ``clk``
     - lane *k* holds chains 2k and 2k + 1
   * - 16
     - ``clk``
     - the top's ``clk`` flops
   * - 17
     - ``pclk``
     - the top's ``pclk`` flops

No chain mixes clocks. Each clock gate passes the clock while ``scan_en`` is 1.
The synchroniser flops and the clock gate latches are the only flops off the
chains. The kit's scan flop has only an inverted output, so data inverts at
each stage, and the chain order and polarity must be taken from the delivered
netlist. In the RTL ``scan_out`` is tied to 0 and the chains are stitched in
the layout. The longest chain is estimated at 7,000 flops, or about 70 us a
load at 100 MHz.

Revisions
---------

Two revisions are delivered, because the radio customer has not yet approved
the late change. Revision B skips the weight and matrix update of a snapshot
whose gain denominator is below ``2^floor`` and still reports its residual.

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - snapshot adapts when
     - ``adapt`` is 1
     - ``adapt`` is 1 and the denominator exponent ``E`` is at least
       ``floor``
   * - ``LANE_CFG[k][12:8]`` (``floor``)
     - stored and wired to the lane, read by no logic
     - sets the floor
   * - report bit 45 (``update``)
     - the snapshot's ``adapt``
     - 0 for a skipped snapshot
   * - floorplan, pins, clock tree, top
     - as built
     - unchanged

With ``floor`` at its reset value of 0, revision B behaves exactly as revision
A. Revision B is an engineering change on the routed revision A database. It
adds or moves at most 150 cells per lane, is proved equivalent to the changed
RTL, and is signed off with the same limits. Both revisions have the same
outline and pin positions, so the parent's floorplan serves either. The
top's database, netlist and DEF are the same in both revisions, byte for
byte (run record "Revision B's top"); revision B's GDS differs in the lanes'
layout, and its Liberty views, written with revision B's lane views, in
the cell area and in some of the inputs' arcs.

Hand-off views
--------------

The Makefile builds all views from a clean checkout, for each revision.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed ``ahm_top`` with the eight lanes merged
   * - LEF
     - abstract of ``ahm_top``: outline, pins, obstructions up to M9
   * - Liberty
     - timing model of ``ahm_top``, one per corner: SS 0.63 V 100 C,
       TT 0.7 V 25 C, FF 0.77 V 0 C; each written in a session with that
       corner alone, and each clocked output with two arcs (below)
   * - netlist
     - Verilog of ``ahm_top`` and ``ahm_lane`` as routed, scan chains
       included
   * - SPEF
     - parasitics of the top and the lane, one per corner
   * - SDC
     - constraints of the modes ``func`` and ``shift``

Each timing model (the lane's, which the top is timed with, and the top's
own) gives every clocked output two clock-to-output arcs: the latest path's,
as OpenSTA's ``write_timing_model`` writes it, and the earliest path's, which
is the same table less the difference between the latest and the earliest
arrival at the output's driver without derates. OpenSTA's model writer gives
only the latest path, so that the parent's hold check read an output as late
as its setup check did: on the fifth layout pass a lane data output left the
lane 158 ps (rise) earlier at FF than its arc said, and flat timing found
hold misses of up to -26.8 ps at FF from the lanes' output queues into the
top's column input stores, which neither the top's hold repair nor its
sign-off had seen. Both arcs carry a condition that always holds
(``scan_en | !scan_en`` and ``!scan_en | scan_en``), since OpenSTA keeps only
one of two unconditioned arcs between the same pins; a parent's timer that
drops a conditioned arc when its condition is constant must evaluate them as
true. The difference is measured at the load that the block's SDC sets
(10 fF) and applied at every load of the table, which is an estimate for
loads far from it.

Estimates
---------

The kit gives the SRAM macros a typical view only. All SRAM timing figures at
the slow and fast corners are therefore estimates, derated by 10%. Each macro
counts 1.2 mW, so the 96 macros count 115.2 mW, and the drop analysis rests on
that estimate. The die size, the cell count (about 232,000 placed cells) and
the scan chain lengths are planned figures until the routed database gives
them. Measured figures are kept with the run records.
