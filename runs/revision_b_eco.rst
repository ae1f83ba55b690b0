Revision B ECO on the routed lane
=================================

Revision B (:doc:`../doc/eco`) was applied to revision A's routed lane in two
rounds. The first round left hold misses at the new ``cfg_floor`` captures,
ports without a buffer, a setup loss at SS and an equivalence proof that did
not work. The second round gave the ports their buffers and hold buffers,
gave the decode inverters of its own, and replaced the EQY proof.

First round
-----------

The ECO ran with ``make eco-revb NUM_CORES=4 REVA_LANE_DB=<revision A's
final lane>`` and ``ROUTE_MEMORY_GB=36 ROUTE_MEMORY_WAIT=40``. Revision A's
database was the final lane of the pass with 24 local clock gates (SHA-256
``4cf52b0f``), copied to ``build/revb/ahm_lane/eco/start.odb`` before the ECO
read it. The edit step ran as committed at 58c8ef0 (with one unused
variable, since removed). The routing step ran with a
``flow/pnr/eco_route.tcl`` that still started the extraction from within its
own session; 18bcc83 moved the extraction and the timing report into
sessions of their own after routing, and the timing report, GDS and count
were written as committed there.

The ECO changed 33 cells of the lane and moved none, and the layout passed
LVS, routing and the frozen items. It missed hold on the new capture path
and setup elsewhere, the new ports had no buffer, and the EQY proof was not
complete.

Synthesis
~~~~~~~~~

``make synth-revb-lane`` at f97ef02 ran revision A's script and settings on
the patched copy in 4 minutes, and revision A's figures are those of its
``make synth-lane`` for the same pass:

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (``make synth-lane``)
     - revision B (``make synth-revb-lane``)
   * - cells
     - 86,068
     - 86,628
   * - logic cells
     - 80,017
     - 80,477
   * - flops
     - 8,826
     - 8,831
   * - clock gates
     - 25
     - 25

ABC maps each changed module again as a whole, so revision B's netlist
differs from revision A's by 460 logic cells although the change is about
30 gates. The ECO therefore copies only the cone of the changed registers.

Edits
~~~~~

``flow/eco/revision_b_cone.tcl`` wrote a cone of 111 cells: the six changed
registers (``u_gain.update_reg`` and ``floor_sampled[4:0]_reg``), the 21
registers that feed them, 29 buffers, 32 inverters and 23 other gates. The
edit step (4 minutes) left the buffers out and traced the inverters to their
registers:

::

   [INFO FLW-0074] removed u_gain/_93322_ OA211x2_ASAP7_75t_R
   [INFO FLW-0074] removed u_gain/_93321_ NAND2x1_ASAP7_75t_R
   [INFO FLW-0075] 33 cells added, 2 removed, 5 of them registers added
   [INFO FLW-0077] new registers on clock leaf clknet_2_3__leaf_clk_port_registers (9 registers, driven by clkbuf_2_3__f_clk_port_registers), 3.7 um from their ports
   [INFO FLW-0079] 5 new registers ahead of inv_beta_captured\[4\]_reg in its scan chain: floor_sampled\[3\]_reg, floor_sampled\[2\]_reg, floor_sampled\[1\]_reg, floor_sampled\[4\]_reg, floor_sampled\[0\]_reg
   [INFO FLW-0081] 66 nets to route: ...

The 33 cells are the five flops, 23 gates (the decode of pass edge 258, the
five load multiplexers, the comparison and the new input of ``update``) and
five inverters that give the floor's value from the new flops' QN. The two
cells removed were revision A's input of ``update``. ``make eco-revb-cells``
(``flow/eco/count_cells.tcl``) against revision A's database:

::

   eco cells: 33 added, 2 removed, 0 moved, 0 resized
   eco cells: PASS, 33 added and moved of at most 150

Sign-off's ``frozen`` check counts the same (``cells_added`` 33,
``cells_removed`` 2, ``cells_moved`` 0), and its goal ``eco_cells`` is 33
of at most 150. Fillers are counted apart: 235 were taken out and 80 placed
anew around the new cells.

Routing
~~~~~~~

Detailed routing of the changed nets ran seven times:

.. list-table::
   :header-rows: 1

   * - run
     - what stopped it
   * - 1, in the edit session
     - DRT-1231 on ``u_array/accumulator_q[2][55]_reg/SE``; the retry read
       the pin from the error, which carries only its number, and stopped
   * - 2, in the edit session, pin read from the router's output
     - DRT-1231 on the same pin; the retry in the same session was killed
       by the kernel at 29 GB, with other jobs holding the rest of the
       machine
   * - 3, session of its own (7 threads)
     - DRT-1231 on the same pin
   * - 4, from the database that run 3 left
     - killed by the kernel at 24 GB
   * - 5 (4 threads)
     - DRT-1231 on ``u_wgt2/read_data[28]_reg/D`` in the second
       optimisation pass
   * - 6
     - routed clean, then stopped on the name of its DRC report, which the
       script did not substitute
   * - 7
     - none

The pins were on nets that the ECO did not change. From run 3 on, each
stop at such a pin took the wires off that cell's nets in the database and
routed again in a new session, so that a retry never started on top of the
memory of the failed attempt. Run 7 (4 threads) went from 812 violations
after the first pass to 0 in five passes:

::

   [INFO DRT-0199]   Number of violations = 812.
   [INFO DRT-0199]   Number of violations = 237.
   [INFO DRT-0199]   Number of violations = 225.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 527147 um.
   [INFO DRT-0267] cpu time = 02:39:14, elapsed time = 00:41:59, memory = 26647.61 (MB), peak = 27889.14 (MB)

Timing
~~~~~~

``final/eco.rpt`` times the changed registers on the extracted layout with
the flow's constraints. The comparison reaches ``update`` with 322 ps to
spare at SS. The new capture registers miss hold:

::

   Startpoint: cfg_floor[4] (input port clocked by clk)
   Endpoint: floor_sampled[4]_reg (rising edge-triggered flip-flop clocked by clk)
    249.8  249.8   clock network delay (propagated)
     12.8  262.6 v cfg_floor[4] (in)
     30.9  293.5 v revision_b_gate_14/Y (OA21x2_ASAP7_75t_L)
    315.9  315.9   clock network delay (propagated)
      4.1  328.0   library hold time
           -33.8   slack (VIOLATED)

The port registers' leaf is delayed to the gated tree's mean arrival
(316 ps), while the input budget is referred to the mean arrival of the
whole tree (250 ps). Revision A's other ``cfg_`` captures meet hold through
a ``BUFx2`` that hold repair put at each port (``hold28585`` on
``cfg_beta[0]``); the ECO copies no such buffer, so the five new paths miss
hold by up to 33.8 ps at SS and 17.4 ps at FF, and sign-off also finds the
five ``cfg_floor`` ports with no buffer. The fix is a buffer at each
``cfg_floor`` port, sized for hold, added by the edit step.

Setup at SS fell from +6.8 ps in revision A's sign-off run of the same
database to -12.0 ps (24 endpoints, -0.147 ns in all). The worst path starts
at ``u_control/pass_count[0]_reg/QN``. The edit step reused revision A's
inverters on ``pass_count`` for the new decode, which loaded and rerouted
those nets; inverters of the decode's own are the likely fix, not yet
tried.

Equivalence
~~~~~~~~~~~

``make equiv-revb`` did not prove the ECO's netlist equal to revision B's
RTL. The target fails.

A first run of the prepared designs with EQY's SAT strategy proved every
partition it reached, and so did a run on a wrong netlist: the ECO's netlist
with its ``AND2x2`` at the first stage of the comparison turned into an
``OR2x2``, which makes it ``E > floor``. Its partition for ``u_gain.update``
was reported proved. EQY runs Yosys's ``sat`` with ``-set-init-undef`` and
``-set-def-formal``, and after ``formalff -ff2anyinit`` a register of the
netlist becomes an ``$anyinit`` cell, whose initial value the first option
makes undefined and the second defined. The solver then finds no model at
all (``SAT solving finished - no model found`` with no property asked), and
every partition with such a register passes unchecked.

With every register starting at zero on both sides (``zinit -all``), the
same partition of the wrong netlist fails in its first base case, and a
direct run of the solver on it shows ``update`` at 1 in the RTL and 0 in the
netlist when E and the floor are both 5. But the correct netlist's partition
of ``update`` failed too, and so did most other partitions:

.. list-table::
   :header-rows: 1

   * - run, netlist
     - partitions reached (of about 10,640)
     - proved
     - not equivalent
   * - zero start, edited netlist before routing
     - 1,443
     - 114
     - 1,329
   * - final netlist, ``make equiv-revb`` as committed with this record
     - 445
     - 113
     - 332

In the counterexamples of ``current_beat`` in the first of these runs, the
RTL's register followed the enable that reaches the clock pin of
``u_wgt5``'s macro and the netlist's the one that reaches ``u_health``'s,
which the partition took as two free inputs; the committed version no
longer cuts the macros' clock pins. In that of ``out_data``, the RTL's
memory read address and the netlist's copy of the read pointer started from
states that the other side cannot reach; the committed version merges
registers that hold the same value. In the second run the partition of
``u_array.accumulator_i[0][0]`` still fails: its RTL register loads in the
second cycle where the netlist's holds. The cause was not found, and the
runs were stopped. Sign-off's own ``equiv`` (the final netlist against
revision B's synthesised netlist) and ``rtl`` (against revision B's RTL)
pass, but they are sign-off's checks and no replacement for the project's
proof.

Sign-off
~~~~~~~~

``signoff run signoff/ahm_lane_revb.toml -j 4 --only
logic,timing,layout,decks,project --out build/signoff/lane-revb-eco`` at
18bcc83 took 25 minutes. The verdict is SIGNOFF FAIL: 22 checks pass, and
``slack``, ``electrical`` and ``record`` fail.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``lock``, ``size``, ``structure``, ``crossings``, ``placement``,
       ``grid``, ``macros``, ``parasitics``, ``corners``, ``clocks``,
       ``sdc``, ``constrained``, ``exceptions``
     - pass
   * - ``frozen``
     - pass: ports, pins, pin order, outline and clock tree unchanged; the
       five new sinks are the listed exception. ``cells_added`` 33,
       ``cells_removed`` 2, ``cells_moved`` 0, ``nets_rerouted`` 211
   * - ``goals``
     - pass: ``eco_cells`` 33 (at most 150)
   * - ``equiv``, ``rtl``
     - pass (``scan_en`` held low, ``scan_out`` not compared)
   * - ``routing``, ``drc``, ``lvs``
     - pass: 0 of 99,180 signal nets open, 0 shorts, 0 deck violations
       (60 of 300 windows)
   * - ``power``, ``ir``
     - pass: 103.2 mW; drop 0.54% on VSS and 0.55% on VDD
   * - ``slack``
     - fail: hold -33.8 ps (SS), -23.7 ps (TT), -17.4 ps (FF) on the five
       ``floor_sampled`` inputs in both modes; setup -12.0 ps at SS (24
       endpoints)
   * - ``electrical``
     - fail: 32 pins over the 320 ps slew limit at SS (34 in revision A's
       run of the same database), and the five ``cfg_floor`` ports without
       a buffer
   * - ``record``
     - fail: ``runs/signoff.csv`` has no row for ``ahm_lane_revb``

``signoff run signoff/ahm_lane_revb.toml -j 4 --only gatesim --out
build/signoff/lane-revb-gatesim`` at 0ebe2a1 passes: 24 of 24 gate-level
runs of the bench, revision B's ``floor`` run among them, on the synthesised
and the final netlist, from three random starts and from all ones (8
minutes).

Own checks
~~~~~~~~~~

``make scan-sim-revb`` at 18bcc83 traced and shifted both chains of the
final lane:

::

   chain  0:  4418 flops, non-inverting, on clk
   chain  1:  4413 flops, inverting, on clk
   scan shift: PASS, 2 chains, 9124 shifts each

The same check on revision A's database (``make scan-sim-lane
CHECK_LANE_DB=build/ahm_lane/final/ahm_lane.odb``) gives 4,413 flops in each
chain, both inverting, so the five new flops joined chain 0, whose shifted
data no longer inverts.

The count script (``flow/eco/count_cells.tcl`` of 58c8ef0) fails as it
should on a database far from the start:
against the same lane before its global-route repair
(``START_DB=build/revb/ahm_lane/eco/start.odb ECO_DB=<revision A's
4_cts.odb>``) it reports ``eco cells: FAIL, 1681 added and moved of at most
150`` and exits with status 1.

Not run
~~~~~~~

- The whole sign-off run of revision B's lane, for time. The two partial
  runs above cover every check but ``design``, ``bench``, ``coverage`` and
  ``mutants``, which ran on revision B's RTL at 1d2dc7c (``design`` again at
  0ebe2a1).
- Revision B's top, which needs the lane's views of revision B and an ECO
  of its own.

Second round
------------

The second round ran on revision A's lane as rebuilt with the slew repair at
a 30% margin (final database SHA-256 ``0885414c``), with ``make eco-revb
NUM_CORES=4 REVA_LANE_DB=<revision A's final lane> ROUTE_MEMORY_GB=32
ROUTE_MEMORY_WAIT=120`` at 42fc24c. The ECO's folder was its own, so that
revision A's folder was only read.

Edits
~~~~~

The edit step now times the lane on revision A's extracted parasitics before
and after its edits. The cone is that of the first round. Each ``cfg_floor``
port got a ``BUFx2`` port buffer, and the hold loop then added a ``BUFx2``
behind each port buffer per round:

::

   [INFO FLW-0086] revision A: setup 12.0 ps, hold 1.6 ps
   [INFO FLW-0075] 51 cells added, 2 removed, 5 of them registers added
   [INFO FLW-0086] edited: setup 12.0 ps, hold -32.0 ps
   [INFO FLW-0087] cfg_floor[3]: hold -32.0 ps at its captures, revision_b_hold_1 added
   [INFO FLW-0087] cfg_floor[3]: hold -7.7 ps at its captures, revision_b_hold_6 added
   [INFO FLW-0087] cfg_floor[3]: hold 9.2 ps at its captures, revision_b_hold_11 added
   [INFO FLW-0086] with hold buffers: setup 12.0 ps, hold 1.6 ps

The other four ports read the same figures, since their paths are alike and
the new nets carry no wire in this estimate. The 51 cells are the five
flops, 23 gates of the cone, 18 inverters of the decode's own (in place of
the first round's 5 new and reused ones) and the five port buffers.

With no final database, the count script ran on the edited one
(``START_DB=build/revb/ahm_lane/eco/start.odb
ECO_DB=build/revb/ahm_lane/eco/edited.odb CELL_LIMIT=150 openroad -exit
flow/eco/count_cells.tcl`` at fd453bb):

::

   eco cells: 66 added, 2 removed, 0 moved, 0 resized
   eco cells: PASS, 66 added and moved of at most 150

The 66 are 18 ``INVx1``, 15 ``BUFx2`` hold buffers, 5 ``BUFx2`` port
buffers, 5 ``SDFHx1`` and 23 gates. The fillers were taken out for routing
and are counted apart.

Equivalence
~~~~~~~~~~~

The EQY form of ``make equiv-revb`` was replaced, since it failed on correct
netlists and had passed a wrong one. The new proof (:doc:`../doc/eco`,
Equivalence) takes the RTL through synthesis's generic steps, cuts every
register and macro on both sides, and lets ABC's ``iprove`` show each next
state and output equal. ABC's ``&cec -m`` was tried first and dropped: on a
miter of three outputs with the third one differing, it reported the
networks equivalent, because it checks only the first output. ``iprove``
named the third.

Registers match by name except three that synthesis left unnamed, which
pair in order within their unit:

::

   register u_gain._93371_ paired with $flatten\u_gain.$auto$ff.cc:337:slice$200744
   register u_out_queue._1293_ paired with $flatten\u_out_queue.$auto$ff.cc:337:slice$95018
   register u_out_queue._1294_ paired with $flatten\u_out_queue.$auto$ff.cc:337:slice$95019
   compared next 8831
   compared macro 96
   compared outputs 4

Left unpaired, the two of ``u_out_queue`` were free inputs and the proof
failed at ``out_data``. Paired, it passes. Each run took about 5 minutes in
all and 250 MB of disk:

.. list-table::
   :header-rows: 1

   * - netlist
     - command, commit
     - result
   * - first round's final netlist
     - ``make equiv-revb EQUIV_NETLIST=<first round's ahm_lane.v>`` at 434aa3c
     - pass, ``UNSATISFIABLE`` in 73 s
   * - the same with ``revision_b_gate_17`` (``AND2x2``) turned into ``OR2x2``
     - ``make equiv-revb-mutant EQUIV_NETLIST=<first round's ahm_lane.v>`` at 434aa3c
     - the proof fails at ``u_gain.update_reg`` (``SATISFIABLE`` in 37 s), so
       the target passes
   * - second round's edited netlist, written from ``eco/edited.odb``
     - ``make equiv-revb EQUIV_NETLIST=<edited.v>`` at 033609e
     - pass, ``UNSATISFIABLE`` in 75 s
   * - the same with ``revision_b_gate_30`` turned into ``OR2x2``
     - ``make equiv-revb-mutant EQUIV_NETLIST=<edited.v>`` at 033609e
     - the proof fails at ``u_gain.update_reg``, so the target passes

Routing
~~~~~~~

Detailed routing of the changed nets did not finish. The routing session
waits for 32 GB of free memory before it starts, and it started twice. Both
times other jobs of the machine grew while it routed, and the kernel stopped
it for want of memory in its first pass:

::

   Completing 70% with 328 violations.
   elapsed time = 00:12:26, memory = 26970.73 (MB).
   Killed
   Out of memory: Killed process 21547 (openroad.bin) total-vm:27662852kB, anon-rss:27257964kB

The second stop came at 50% of the first pass, 12 minutes in. A third
session (``ROUTE_MEMORY_WAIT=24``) waited for the memory and did not get it
in time:

::

   [ERROR FLW-0082] 16 GB free after 24 minutes, 32 GB needed for detailed routing

Revision B's lane of this round therefore has no final database,
GDS, SPEF or final netlist. The count and the scan shift ran on the edited
database instead.

Own checks
~~~~~~~~~~

The scan shift ran on the edited database, whose netlist and chains are
those that routing keeps (``make scan-sim-lane
CHECK_LANE_DB=build/revb/ahm_lane/eco/edited.odb NUM_CORES=2`` at fd453bb):

::

   chain 0 on clk: 4418 flops traced, walking one out after 4418 shifts, non-inverting, 0 errors
   chain 1 on clk: 4413 flops traced, walking one out after 4413 shifts, inverting, 0 errors
   scan shift: PASS, 2 chains, 9124 shifts each

The five new flops are in chain 0, as in the first round.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - first round
     - second round
   * - cells added, removed, moved
     - 33, 2, 0
     - 66, 2, 0
   * - ``cfg_floor`` port buffers
     - none (sign-off's ``port_buffers`` fails on five ports)
     - five, each with three hold buffers behind it
   * - hold at the ``cfg_floor`` captures
     - -33.8 ps at SS, extracted
     - at least +12 ps at SS and FF, edit step, new nets without wire
   * - setup at SS
     - -12.0 ps, extracted, from ``pass_count[0]`` through revision A's
       inverter
     - +12.0 ps at the edit step, as revision A's; not measured after
       routing
   * - ``make equiv-revb``
     - fails (EQY)
     - passes, and fails on the mutant
   * - detailed routing
     - 0 violations
     - not finished

Not run in the second round's own session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Detailed routing, extraction, the timing report, GDS and the count on a
  final database of this round, for want of memory (above). They were run
  afterwards, below.

Routed and signed off
---------------------

The second round's edit step was run again and routed with ``make
NUM_CORES=6 eco-revb`` at 063990c, while the top's detailed routing ran
beside it (peak 28.1 GB for the lane's router). Revision A's database was
the lane's fifth pass, signed off (byte-identical to
``build/revb/ahm_lane/eco/start.odb``). The first routing session stopped
at a pin without access (``u_wgt2/read_data[28]_reg/D``), took the wires off
that cell's nets and exited for a second session, which routed with 0
violations in 27 min (``DRT-0199``).

Count (``build/revb/ahm_lane/final/eco_cells.rpt``)::

   added        66
   removed       2
   moved         0
   resized       0
   added and moved     66 of at most 150
   fillers and taps placed anew 91, taken out 315

Timing of the changed registers on the extracted parasitics
(``build/revb/ahm_lane/final/eco.rpt``): setup at least +335.5 ps at SS
(``u_gain/update_reg``), hold at least +55.5 ps at SS (``floor_sampled[1]``);
the lane's worst setup is +12.3 ps at SS, as revision A's.

``make equiv-revb`` on the routed netlist: 8,831 next-state functions, 96
macro inputs and 4 outputs compared, ``UNSATISFIABLE`` in 75.9 s, PASS.
``make equiv-revb-mutant``: the mutant fails the proof at
``differ_next:u_gain.update_reg``, PASS.

``signoff run signoff/ahm_lane_revb.toml -j 4 --record --out
build/signoff/lane-revb`` at af56f63::

   PASS  frozen       6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS ahm_lane_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures (``runs/signoff.csv``, rows ``ahm_lane_revb``): setup +12.3 ps,
hold +2.0 ps, 86,598 synthesised cells, 103.2 mW, 66 ECO cells. The
mutants survived are 15 and 96 (as listed in the run's notes); the bench,
coverage (2 points of 359 left out with their reason), gate-level runs, IR
drop and DRC pass as for revision A. The same command without
``--record``, run first, failed only its record item.

Not run: revision B's top (its views and database targets are in
``mk/revb.mk`` as ``views-revb-lane`` and ``final-revb-top``, and have not
been built).
