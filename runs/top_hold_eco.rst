Hold and clock spread of the top at the restart rule
====================================================

The top of the restart rule (run record "Layout and sign-off of the restart
rule") failed sign-off on hold at FF: -8.6 ps, 58 of 16,592 endpoints, 178
ps in all, each a path from a lane's output pin straight into a store of a
column input (24 in column 0 input 0, 2 in column 0 input 1, 32 in column 3
input 0). Flat timing failed the same paths (-6.4 ps, revision B -4.5 ps)
and the flat skew at SS was 100.9 ps against 100. This record is of the
work on that top, in the clean clone and build folder of that run, at
432be88, on this machine (15 cores, 48 GB), started 14:31 on 2026-12-29.

What the misses are
-------------------

The worst path (sign-off's report at FF): the lane's clock pin at 161.4
ps, its earliest clock-to-output arc 200.2 ps, the store's D pin at 361.9
ps; the store's clock at 368.9 ps through the register root, a tap, a
repeater, the input's clock gate and five delay buffers (``clock_delay_131``
to ``135``, ``BUFx4`` LVT) that balance the top's registers to the lanes'
mean register arrival. So the top's registers take their clock a few ps
after the lanes' output registers have launched, and the hold margin of the
lane-to-top paths is thin by design: 397 endpoints were below 10 ps at FF.
The global-route stage's repair had left every hold path at +12.0 ps or
more (input margin 15 ps); routing and extraction took about 20 ps off
these.

Two mends were weighed on the previous final top, in an OpenROAD session at
SS and FF with its extracted parasitics (by hand, 1 min):

.. list-table::
   :header-rows: 1

   * - change on column 3 input 0's capture branch
     - hold into the stores (FF)
     - setup into the stores (SS)
     - hold and setup out of the stores
   * - none
     - -8.6 ps
     - +552.1 ps
     - +13.3 ps, +517.2 ps
   * - the five delay buffers to SLVT
     - -3.7 ps
     - +534.5 ps
     - +13.3 ps, +537.2 ps
   * - the five delay buffers to RVT
     - -21.8 ps
     - +587.5 ps
     - +13.3 ps, +477.3 ps

Faster twins on the capture side do not reach 0, and the stores' inputs
have over 500 ps of setup, so the misses take hold buffers at their D pins.

The ECO stage
-------------

``flow/pnr/eco.tcl`` with ``ECO_HOLD_BUFFERS`` (``mk/pnr.mk``): threshold
swaps on data paths first, as before, then ``repair_timing -hold`` alone
(no slew, capacitance or setup repair) for what the swaps leave, at a
margin of 6 ps (was 4). On the routed top, at 8 threads:

- 8 threshold swaps (data paths of column 1 and 2's stores);
- 190 endpoints below the margin, 173 ``BUFx2_ASAP7_75t_R`` hold buffers
  added, none moved, no cell removed (compared by name and master against
  the routed database); 340 nets to route again;
- the stage's own reading after repair: hold +6.0 ps, was -8.6 ps.

Routing of the ECO (``flow/pnr/eco_route.tcl``, sessions of their own):

- attempt 1, 26 min: 668, 406 and 406 markers after the first three
  iterations, then DRT-1231 (``g_column[2].u_column/u_column/store[0][29]_reg/SE``
  without an access point, a pin next to the changes); the stage took the
  wires off that flop's nets and exited 3 for make to run it again;
- attempt 2, 38 min: 406, 405, 6 and 0 markers; routed with 0 violations,
  peak 12.1 GB.

The clock-spread stage
----------------------

``flow/pnr/clock_spread.tcl`` (stage ``eco/clock.odb`` between the ECO's
routing and the final stage): while the top's register clock arrivals at SS
spread over 98 ps, a delay buffer on the latest register's clock path takes
its faster threshold twin, kept only if the registers behind it keep 6 ps
of hold on their outputs and 50 ps of setup on their inputs. The lanes'
registers lie inside the top's band (the top balances to their mean), so
the top's spread is the flat skew.

.. list-table::
   :header-rows: 1

   * - input (bound)
     - swaps
     - spread at SS
   * - the ECO'd top of this run (98 ps, the flow's setting)
     - 2: ``clock_delay_122`` and ``_113`` to SLVT (the merge stores of
       column 2, 65 registers each, 5.0 ps each; hold behind them 9.0 and
       13.1 ps)
     - 101.1 to 97.4 ps (latest now ``u_merge/sums[63][2]_reg``, 561.4 ps)
   * - the previous final top (98 ps, by hand)
     - the same 2
     - 100.9 to 97.5 ps
   * - the previous final top (95 ps, by hand)
     - 7
     - 100.9 to 93.0 ps
   * - the previous final top (60 ps, by hand)
     - 26, then no candidate
     - 84.0 ps; the stage fails (FLW-0077), as it should

No cell is added or moved and no wire changes (the twins share footprint
and pins). The stage takes about 5 min at 8 threads, its extraction
included.

The final top
-------------

``make NUM_CORES=8 final-top`` (the stages above, then ``final.tcl`` and the
GDS). The final stage's own reports (both modes): setup +16.0 ps at SS in
the ``clk`` group, hold +5.0 ps at FF (``g_column[3].u_column/g_input[0].u_input/store[1][8]_reg/D``)
and +11.0 ps at SS.

Revision B's top (``make NUM_CORES=4 final-revb-top``, 4 min): its ECO
stage, with revision B's lane views on this final top, found no hold below
6 ps (+6.5 ps at FF in its own reading), changed nothing and routed
nothing, and the final stage wrote revision A's DEF and netlist byte for
byte (``cmp``).

A note on make in a new clone: a fresh checkout gives every committed file
a new date. Most stages enter by content stamps, but revision B's lane ECO
takes ``flow/eco/revision_b_cone.tcl`` and ``constraints/ahm_lane.sdc`` by
date, so ``make final-revb-top`` started that ECO again (its cone was
rewritten before it was stopped by hand). The committed files were given
their earlier date and the cone its date before the edit stage
(``touch -d``); the ECO's inputs had not changed in content.

Sign-off of the top
-------------------

``signoff run -j 12 signoff/ahm_top.toml --record`` at 432be88, from 16:45
(1 h 12 min; the flat timing runs took 8 of the machine's threads for its
last 40 min)::

   SIGNOFF FAIL ahm_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  clocks       13 of 16 items passed, 1319 s
           fail port_skew/func/SS/clk: 0.055553 ns (at most 0.050863), u_report_arbiter/u_report/store[1][11]_reg/CLK at 0.4389, mean 0.4945; 123 of 467 port registers over
           fail slew/func/TT: 114.38 ps (at most 60), g_column[3].u_column/g_input[0].u_input/write_ptr_reg/CLK; 9 of 7543 pins over
           fail slew/shift/TT: 114.38 ps (at most 60), g_column[3].u_column/g_input[0].u_input/write_ptr_reg/CLK; 9 of 7543 pins over

Every other check passed: lock, size, structure, equiv, design, crossings,
placement, bench (16 of 16, 28.325 M snapshots/s), gatesim (24 of 24),
grid, parasitics, electrical, slack (36 of 36), corners, macros, coverage
(99.8% lines, 99.5% branches), power (856.7 mW), constrained, exceptions,
sdc, LVS, IR drop (1.33%, 9.3 mV), rtl, routing (0 router markers),
mutants (28 of 30, 18 of 20 in control), DRC (0), levels and goals.

.. list-table::
   :header-rows: 1

   * - figure (sign-off run)
     - before (run at 0a2c74a, stopped)
     - after (432be88)
   * - setup at SS
     - met (not given: the run stopped)
     - +6.9 ps
   * - hold at FF, SS, TT
     - -8.6 ps at FF (58 endpoints)
     - +5.0, +11.0, +14.2 ps
   * - clock skew, port skew, clock slew at TT
     - not reported
     - 91.8 ps; 55.6 ps (bar 50.9); 114.4 ps (limit 60)
   * - placed cells, wire length
     - 
     - 28,105; 399,632 um

The two clock misses were not in reach of the earlier run (it stopped
before ``clocks`` reported) and neither comes from the ECO:

- Clock slew: three leaf buffers of the top's tree (``clock_leaf_delay_38``,
  ``clkbuf_leaf_4_clk_tap_flops``, ``clock_leaf_delay_7``) drive sinks up to
  200 um apart; the worst, ``clock_leaf_delay_38`` (``BUFx12``, LVT), drives
  the pointer and count flops of column 2 input 0 and column 3 input 0, at
  x = 506 to 711 um. An OpenROAD session at TT on the routed top before the
  ECO, with the ECO stage's extraction, reads 113.6 ps on the same pin.
- Port skew: the port registers' clock arrivals at SS spread from 438.9 ps
  (the report arbiter's stores, which flat timing also gives as the
  earliest group after the ingress credits) to a mean of 494.5 ps. The
  ECO's two swaps were on the merge stores of column 2. The port skew of
  the routed top before the ECO was not measured.

Not tried: a repeater for each of the three leaf nets, near the far
group of its sinks (an ECO with routing: 1 to 1.5 h at the top, as above),
and slower twins on the report arbiter's clock branch, which gives its
stores a later clock without routing (4.7 ps is wanted; the branch's hold
and setup were not read).

Flat timing
-----------

``make NUM_CORES=4 flat-timing`` and ``make NUM_CORES=4 flat-timing-revb``
side by side, beside the top's sign-off run (about 8 min and 11 GB a
session). Every corner and mode passes at both revisions:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup (A, B)
     - hold (A, B)
     - insertion (late)
     - skew (A, B)
   * - SS func
     - +8.0, +8.0 ps
     - +5.5, +6.9 ps
     - 464.0 to 561.4 ps
     - 97.4, 97.4 ps
   * - SS shift
     - +102.9, +102.9 ps
     - +5.9, +5.9 ps
     - 464.0 to 561.4 ps
     - 97.4, 97.4 ps
   * - FF func
     - +204.2, +204.1 ps
     - +5.9, +5.7 ps
     - 287.2 to 380.9 ps (B 382.1)
     - 93.8, 95.0 ps
   * - FF shift
     - +489.6, +489.6 ps
     - +5.9, +5.7 ps
     - 287.2 to 380.9 ps (B 382.1)
     - 93.8, 95.0 ps

In shift every clock pin's arrival is within 0.5 ps of func mode at both
revisions.

At FF the worst hold is now inside the lane (+5.9 ps, as the lane's own
sign-off reads it), and the lane-to-top paths hold at least that.
Other own checks
----------------

``make -k -j3 NUM_CORES=4 scan-sim-top xprop xprop-revb slvt-top util-top
check-floorplan-final idle-power idle-power-revb`` after the top's sign-off
run:

- scan shift of the top: PASS, 18 chains, 15,182 shifts each, 0 errors;
- four-state reset check: PASS at both revisions (control outputs known at
  3,290 ``clk`` and 335 ``pclk`` edges after reset);
- SLVT share of the top: 0.29% (RVT 13,763, LVT 14,260, SLVT 82 of 28,105
  cells);
- utilisation of the top: 12.1% of the free rows placed, 13.2% final;
- floorplan check on the final databases: the lane passes all 15 items;
  the top fails the spine item (3,306 unit cells outside the spine), as
  before;
- idle power: the first try at ``-j3`` ran revision B's gate-level runs
  one lane at a time beside CI and was stopped; ``make -j8 NUM_CORES=4
  idle-power`` and ``make -j8 NUM_CORES=4 idle-power-revb`` then ran side
  by side from 19:01 to 21:00 (about 10 min a workload run, 3.5 GB of VCD
  a lane; the lanes' power sessions about 1 h 40 min). PASS at both:
  revision A 2.07% (idle 4.790 mW against 231.301 mW of workload
  standard-cell power), revision B 2.10% (4.858 against 231.415 mW),
  limit 15%; 8 of 8 lane root gates closed, both watched ports quiet.

CI: ``.ci/run`` on a clean clone of 432be88 with an empty HOME passed in
30 min 13 s.

What is open
------------

- The top's ``clocks`` check (above). Read for the next try, on the final
  top at SS and FF in one OpenROAD session: the report arbiter's stores
  (64 registers behind the clock gate ``u_report_arbiter/u_report/_523_``
  and ``clkbuf_0_u_report_arbiter/u_report/_293_``, both ``BUFx12``/
  ``ICGx2`` in LVT) have 39.5 ps of setup on their inputs, 294.4 ps on
  their outputs and 12.8 ps of hold on their outputs, so a later clock
  there costs little; whether the other port registers over the bar share
  that branch was not read. The three slow leaf nets need a repeater each,
  which means routing again.
- Revision B's top sign-off and both hand-offs.
