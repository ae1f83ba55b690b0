Idle power and shift timing on the final databases
==================================================

Both own checks had stopped short of their figures on the final databases
written by ``make final-lane final-top`` at 41c5a1b. They were run again on
those databases at 44aff3d (the idle-power change is bf935a5), each run on
two cores.

Idle power
----------

Clock tree synthesis names each buffer after the net it drives. For a net of
the synthesised hierarchy the name keeps its brackets and dividers, and the
database escapes both (``clkbuf_3_3__f_g_column\[2\].u_column\/u_column\/_298_``).
The dump gives the net as
``clkbuf_3_3__f_g_column[2].u_column/u_column/_298_/Y``. The power session
looks such a name up as it stands, with its dividers escaped or with its
brackets escaped, but never with both. The 216 buffers that carry both (all
under ``g_column[n]``) were not found, while the 411 with escaped dividers
only were.

The renaming shared by the netlist writer and the power session now makes
escaped dividers plain, so these buffers are named like the instances that
synthesis flattened (``g_column\[0\].u_column/_132_``). The written
simulation netlists are byte for byte those of the earlier run, so only the
session's lookup changed. A pin with no activity still stops the session.

::

   make -j2 NUM_CORES=2 idle-power POWER_LANE_DB=... POWER_TOP_DB=... \
     POWER_LANE_SPEF=... POWER_TOP_SPEF=... POWER_LANE_VIEWS=...

The variables name the final databases, their SPEF and the lane views of
41c5a1b. The run took 57 minutes on two cores, and Verilator peaked at
10.9 GB. Every driving pin of the top (28,458) and of each lane was
annotated from the dump.

.. list-table::
   :header-rows: 1

   * - instance
     - idle (mW)
     - workload (mW)
   * - ``ahm_top``
     - 2.695
     - 5.379
   * - each lane
     - 0.427 to 0.428
     - 25.462 to 25.825
   * - total
     - 6.118
     - 210.635

Idle standard-cell power is 2.90% of the workload's (limit 15%), with all
8 lane root gates closed and ``psel`` and ``s_axis_tvalid`` quiet over the
interval (edges 2785 to 2819 of the ``wake`` run). The check passes.

The check was seen to fail on a dump from which the declaration of one of
the renamed buffers had been removed. The top's session stopped with
``idle: 1 of 28458 driving pins of dut have no activity in ...,
such as {clkbuf_3_3__f_g_column[2].u_column/u_column/_298_/Y}`` and exit
status 1.

Flat timing in shift
--------------------

The clock gate's Liberty has three arcs from CLK to GCLK. Two are fall-only,
when ``ENA + !ENA * SE`` and when ``!ENA * !SE``, and the third has no
condition and carries both edges. OpenSTA drops an unconditional arc as soon
as the constants make a conditional arc between the same pins true. In
shift, ``scan_en`` at 1 makes the first condition true at every gate, so only
a falling edge passed the 579 gates, and 77,636 clock pins of ``clk`` and 43
of ``pclk`` had no rising arrival. The same drop happens with ENA at 1.

The flat script now sets SE of every clock gate to a don't-care in shift,
after the constraints are read. The unconditional arc stays, and the rest of
the design keeps ``scan_en`` at 1. In the same session the script then sets
``scan_en`` to 0 and compares the arrival at every clock pin with shift's.
A pin that no clock reaches now fails the check. Each pin is counted once,
so the count of ``clk`` pins falls from 78,341 to 78,245 (96 macro clock pins
had been listed twice).

::

   make -k NUM_CORES=2 flat-timing FLAT_TOP_FINAL=... FLAT_LANE_FINAL=... \
     FLAT_SDC=constraints/ahm_top.sdc

.. list-table::
   :header-rows: 1

   * - corner and mode
     - setup (ps)
     - hold (ps)
     - ``clk`` insertion, late (ps)
     - ``clk`` insertion, early (ps)
     - skew (ps)
   * - SS func
     - -47.9 (TNS -773.8)
     - +1.6
     - 610.5 to 750.4
     - 529.6 to 657.8
     - 140.0
   * - SS shift
     - +90.6
     - +10.1
     - 610.5 to 750.4
     - 529.6 to 657.8
     - 140.0
   * - FF func
     - +134.7
     - -16.3
     - 375.8 to 515.0
     - 330.0 to 449.1
     - 139.3
   * - FF shift
     - +456.0
     - -16.3
     - 375.8 to 515.0
     - 330.0 to 449.1
     - 139.3

In shift every clock pin is within 0.5 ps of func mode (largest difference
0.0 ps at both corners), so the gates pass the clock as they do in func.
``pclk`` reaches 90 pins at 181.9 to 196.0 ps (late) at SS, with 14.1 ps of
skew. Each corner fails on insertion and skew, as before. The worst setup
in func at SS is now the ingress (``s_axis_tlast`` to
``u_ingress/held[1][5]_reg``), because the scan outputs are timed for setup
in shift only.

The worst hold in shift runs from a lane's output queue to a column queue
of the top, behind the gates, which the earlier figures (+36.1 ps at SS and
+7.3 ps at FF, on 705 ungated pins) did not see: +10.1 ps at SS and -16.3 ps
at FF (from ``u_lane4/u_out_queue``). Both end at the D pin of a scan flop.
The flop's unconditional hold arc on D stays with SE at 1, so these are
functional paths, timed in shift although the flop then takes SI. At FF it
is the path that func mode reports too.

Each session loads the Liberty of its own corner only (the macros have
typical views only), so the FF hold figures of both modes come from a
session with the fast corner alone, as at sign-off. A session peaks at
11.4 GB. Three FF sessions were ended by the machine running out of memory
while other layout runs were active, and each was started again.

The new comparison was seen to fail on a small flat design of eight lane
copies, each with one gate and one scan flop, in which ``scan_en`` also
selects a slower clock path ahead of the gate. Shift reported ``0 of 8 clock
pins within 0.5 ps of func mode, largest difference 43.0 ps`` and failed,
while the same design without the slower path passed in both modes. The
script as it stood at 4096584 gave ``8 clock pins with no arrival`` on that
design in shift.
