Idle power on the previous pass's databases
===========================================

The idle-power check was run on the routed databases of the previous layout
pass, the lane's fourth and the top's third, with their SPEF and the lane
views written from them. The final databases of the current pass were being
rebuilt and were not read.

::

   make -j4 NUM_CORES=4 idle-power FLOW_HOME=/opt/orfs/flow \
     POWER_LANE_DB=... POWER_LANE_SPEF=... POWER_LANE_VIEWS=... \
     POWER_TOP_DB=... POWER_TOP_SPEF=... POWER_DIR=...

The first run, at 090ae61, wrote the simulation netlists, built the
Verilator model, ran the 18 dumps and the two power sessions in 41 minutes.
The second, at f8b2843, ran the two sessions again (8 minutes) and gave the
same figures.

Name matching
-------------

Clock tree synthesis names 216 buffers of the top after nets under
``g_column[n]``, so the database escapes both their brackets and their
dividers (``clkbuf_3_3__f_g_column\[2\].u_column\/u_column\/_298_``), while
the dump gives ``clkbuf_3_3__f_g_column[2].u_column/u_column/_298_/Y``. The
power session cannot find a name that needs both escapes. The renaming
shared by the netlist writer and the power session makes such dividers plain
(bf935a5, run record "Idle power and shift timing on the final databases"),
and on these databases it matches every driving pin. The session now also
logs the count of pins annotated from each dump.

.. list-table::
   :header-rows: 1

   * - renaming
     - dump of the idle interval
     - top's session
   * - as at bf935a5's parent
     - as simulated
     - fails: ``idle: 216 of 28955 driving pins of dut have no activity ...,
       such as {clkbuf_3_5__f_g_column[2].u_column/u_column/_297_/Y} ...``
   * - as committed
     - declaration of ``clkbuf_3_3__f_g_column[2].u_column/u_column/_298_/Y``
       removed
     - fails: ``idle: 1 of 28955 driving pins of dut have no activity ...``
   * - as committed
     - as simulated
     - passes: ``idle: all 28955 driving pins of dut have activity in ...``

Both failing sessions ended with exit status 1. Every lane session gave
``all 99080 driving pins of u_laneN have activity`` for both runs.

Results
-------

Power is standard-cell power at TT in func mode, from the SPEF of each
level, with activity over edges 2785 to 2819 of the ``wake`` run for idle
and edges 984 to 14010 of the ``workload`` run.

.. list-table::
   :header-rows: 1

   * - instance
     - idle (mW)
     - workload (mW)
   * - ``ahm_top``
     - 2.372
     - 5.085
   * - each lane
     - 0.240
     - 27.298 to 27.649
   * - total
     - 4.294
     - 224.974

Idle power is 1.91% of the workload's against the limit of 15%, and the
check passes. All 8 lane root gates are closed and ``psel`` and
``s_axis_tvalid`` are quiet over the idle interval. Clock power is 1.867 mW
of the top's 2.372 mW at idle.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (41c5a1b)
     - lane's fourth, top's third pass
   * - idle, top and lanes (mW)
     - 6.118
     - 4.294
   * - workload (mW)
     - 210.635
     - 224.974
   * - ratio
     - 2.90%
     - 1.91%

Not checked
-----------

The current pass's final databases were not measured, so the figure must be
taken again once they are written. Revision B was not measured. The idle
interval is 34 edges long, just above the script's minimum of 32. The
simulation has no delays, so glitch power is not counted. The demonstration
of a failing session was made on the top only.

On the lane's fifth and the top's fourth pass
---------------------------------------------

``make -j2 NUM_CORES=4 idle-power`` at 5c7fffb on the final databases of
this pass (default inputs, 44 minutes)::

   idle interval: 8 of 8 lane root gates closed, 2 of 2 ports quiet (psel, s_axis_tvalid)
   idle standard-cell power 4.421 mW, workload 225.167 mW, ratio 1.96% (limit 15%)
   PASS

On the lane's fifth and the top's sixth pass
--------------------------------------------

``make -j2 NUM_CORES=4 idle-power`` on the final databases of this pass
(default inputs; run record "Sixth layout pass of the top"), 55 minutes
beside two sign-off runs::

   idle interval: 8 of 8 lane root gates closed, 2 of 2 ports quiet (psel, s_axis_tvalid)
   idle standard-cell power 4.355 mW, workload 225.263 mW, ratio 1.93% (limit 15%)
   PASS

Revision B
----------

``make -j2 NUM_CORES=4 idle-power-revb``: the same script and bench runs on
revision B's lane (the ECO'd lane that its sign-off passed) under the top of
this pass, in ``build/revb/power``, about an hour beside revision A's top
sign-off run::

   idle interval: 8 of 8 lane root gates closed, 2 of 2 ports quiet (psel, s_axis_tvalid)
   idle standard-cell power 4.430 mW, workload 225.371 mW, ratio 1.97% (limit 15%)
   PASS

The bench's runs leave ``floor`` at its reset value of 0, so revision B's
lanes run revision A's function here, as the specification has them do;
their power differs from revision A's only by the ECO's 66 cells and the
lane's new wiring.
