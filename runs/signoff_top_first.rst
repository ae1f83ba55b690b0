First sign-off run of the top
=============================

The top after its RTL change (``runs/top_clock_second.rst``) was routed in
detail (``make build/ahm_top/route/5_2_route.odb NUM_CORES=8`` at cc9fcf9:
four passes and 60 further iterations, 2 markers left), and its final
database and GDS were written by ``make final-top`` at 41c5a1b. The run is
``signoff run signoff/ahm_top.toml -j 6`` on those files, with the sign-off
configuration as it stood before 41c5a1b (without its two entries for
``paddr[1:0]`` and the reset synchroniser's netlist name).

The run ended SIGNOFF FAIL: besides its misses, the pending list still
named thirteen checks that now pass, and structure and crossings failed on
the two missing entries. The list has been brought up to date.

Detailed routing
----------------

::

   [INFO DRT-0199]   Number of violations = 10025.   (first pass)
   [INFO DRT-0199]   Number of violations = 1117.
   [INFO DRT-0199]   Number of violations = 736.
   [INFO DRT-0199]   Number of violations = 18.
   ...
   [INFO DRT-0199]   Number of violations = 2.
   violation type: Metal Spacing
        srcs: net:pclk net:paddr[9]
        bbox = (411.8720, 330.9330) - (411.9040, 331.0200) on Layer M7

The two markers are between the ``pclk`` pin and its neighbours on M7 at
the north edge: the pin placer put pins on M7 one track apart. Total wire
395,483 um, 301,062 vias, peak 10.7 GB.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, bench, coverage
     - pass
   * - equivalence with the synthesised netlist, placement, macros, grid,
       routing, parasitics, corners, constraints, exceptions, power, LVS,
       DRC, goals
     - pass (LVS traces the lanes to their pins; the deck ran on 558 of the
       die's 2,788 windows in 85 minutes, and 296,097 markers in 21 rules
       that stock blocks also break are not judged)
   * - slack
     - setup -31.4 ps at SS on 21 endpoints (``s_axis_tlast`` to
       ``u_ingress/held[1][5]_reg``), -43.6 ps on 4 output ports; hold
       -15.0 ps at SS and -6.6 ps at FF on ``s_axis_tuser`` inputs
   * - electrical
     - 94 pins over the slew limit at SS (worst ``u_lane4/scan_in[1]``,
       827 ps, and ``scan_out[16]``, 775 ps)
   * - clocks
     - port skew 98.6 ps against 50.9 ps (``u_reset_sync/stage[2]_reg``)
   * - IR drop
     - VSS passes; VDD 16.8% at ``place6154`` in the channel rows
   * - rtl
     - 65 of 101 outputs and 1,186 of 5,456 registers differ over random
       cycles; cause not found
   * - structure
     - ``paddr[1:0]`` unread and not listed
   * - crossings
     - the reset synchroniser's output unlisted under its netlist name
   * - gate-level runs
     - 0 of 24: the lane RTL's output-queue assertion fired before reset
       from random starts
   * - mutants
     - 25 of 30 (bar 26), as before

Causes and next steps
---------------------

The timing misses come from a tree balanced on placement estimates. At the
tree stage the top's flops lay between 575 and 655 ps and the lane pins at
267 ps; the routed tree moved them by up to 100 ps, and the reset
synchroniser ended 98 ps after the port registers' mean. The next tree
should be balanced again after global routing, with its clock wires
estimated on the layers that they take.

The drop on VDD lies at a cell in the channel rows, which were added in
this pass. The grid there has not been examined yet; the likely cause is
that the rails of those rows reach the M5 straps through too few vias, and
that VSS passes only because of where its straps fall in the 11.66 um
channels.

The slew misses are the long scan nets: chain 16 now ends at the east end of
the spine, and the lanes' scan inputs are driven from pins at the die
centre. Stitching with the chain ends near the pins, and a port buffer on
every scan port, are the fixes.

The gate-level failure is a check of the lane's RTL, which the top's
gate-level runs simulate as RTL from random starts: its guard was itself a
register of arbitrary value before reset. It is now armed at the first
reset (``rtl/lane/ahm_lane.sv``, simulation only).

Follow-up run
-------------

``signoff run signoff/ahm_top.toml --only structure,crossings,gatesim``
with the configuration of 41c5a1b and the armed assertion: structure and
crossings pass. The gate-level runs still fail from two random starts
(seed2, seed3), now on the register-file model of a lane
(``u_lane2.u_health``: read and write of address 25 at one edge). At the
top the lanes run as RTL, and from a random start the model's check, which
arms at its first idle edge, can arm before the lane's reset has acted. The
lane's own gate-level runs pass from every start.


Gate-level runs with the check armed by the testbench
-----------------------------------------------------

The register-file models now take their arming from the testbench, which
sets ``regfile_check_pkg::armed`` when ``rst_n`` is released after the reset
has acted (see the SRAM models section of the verification manual). Both
runs below use a copy of ``signoff/ahm_top.toml`` whose ``files.synth``,
``files.odb``, ``files.gds`` and lane views point at the synthesised netlist,
final database and views of the last layout run, with
``signoff run CONFIG --only gatesim -j 2``.

.. list-table::
   :header-rows: 1

   * - bench and models
     - top gate-level runs
     - first failure
   * - 4096584 (check armed at the model's first idle edge)
     - 0 of 24, each failing from seed2 and seed3
     - ``synth/test=workload`` from seed2, ``u_lane2.u_health``: read and
       write of address 25 at one edge
   * - d5ff479 (check armed by the testbench)
     - 24 of 24, from seed1, seed2, seed3 and all ones
     -

The lane's own gate-level runs pass 24 of 24 at d5ff479 with the same kind
of copy of ``signoff/ahm_lane.toml``. At d5ff479 the top's design, bench
and coverage checks pass, as do the lane's design and bench checks.
Coverage is the same as at 4096584: 993 of 993 lines and 423 of 424
branches, with the same branch left (``ahm_weight_array.sv`` line 78).
Mutants are also as before: 25 of 30 caught (survivors 3, 4, 10, 19 and
29) and 18 of 20 in control logic.
