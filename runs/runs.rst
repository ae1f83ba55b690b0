Runs
====

Each row is one run of the flow. Timing is at SS (WC Liberty, 0.63 V,
100 C) with 5% derates and 30 ps setup uncertainty, on placement parasitics
up to the clock tree and on global-route parasitics after it. Hold is the
worse of SS and FF from the clock tree on. The SRAM macros have typical views
only, so their arcs are estimates. Slack is in ps, TNS in ns. DRC is the
router's marker count; no sign-off DRC has been run yet.

.. list-table::
   :header-rows: 1

   * - run
     - commit and command
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - first synthesis, every module kept (:doc:`synth_first`)
     - uncommitted RTL, ``make synth-lane``
     - lane
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 118,474 cells
   * - first synthesis, arithmetic flattened (:doc:`synth_first`)
     - uncommitted RTL, ``make synth-lane``
     - lane
     - synthesis
     - +130.7 (no wires)
     - 
     - -12.5 (no wires)
     - 
     - 
     - 83,227 cells
   * - first placement (:doc:`place_first`)
     - uncommitted RTL, ``make place-lane``
     - lane
     - placement
     - -84.4
     - -24.8
     - +12.0
     - 0 (scratch global route)
     - not run
     - 15,402 um2, 56%
   * - first placement (:doc:`place_first`)
     - uncommitted RTL, ``make place-top``
     - top
     - placement
     - -96.8 (func), -192.1 (flow SDC)
     - -1.6 (func)
     - +41.9
     - 0 (scratch global route)
     - not run
     - 816 x 331 um die
   * - placement with setup repair (:doc:`place_repair`)
     - 7d8fe92, ``make place-lane``
     - lane
     - placement
     - +1.1
     - 0.0
     - +11.2
     - not run
     - not run
     - 82,913 cells, 15,721 um2, 56%
   * - placement with setup repair (:doc:`place_repair`)
     - 7d8fe92, ``make place-top``
     - top
     - placement
     - +0.6 (func), -164.6 (flow SDC)
     - 0.0 (func)
     - +42.2
     - not run
     - not run
     - 24,370 cells, 816 x 331 um die
   * - lane clock tree, first build (:doc:`clock_tree_first`)
     - scripts as later committed in 635952d, ``make cts-lane``
     - lane
     - clock tree
     - -0.2
     - -0.0002
     - +10.7
     - not run
     - not run
     - 16,967 um2, 61%
   * - lane clock tree, second build (:doc:`clock_tree_first`)
     - 1c183bc, ``make cts-lane``
     - lane
     - clock tree
     - -0.5
     - -0.002
     - +11.9
     - not run
     - not run
     - 16,780 um2, 60%
   * - lane global route
     - 1c183bc, ``make route-lane``
     - lane
     - global route
     - -2.9
     - -0.004
     - +11.9
     - 0 (M2 55.7%)
     - not run
     - 16,820 um2, 60%
   * - lane detailed route, first try
     - 1c183bc, ``make route-lane``
     - lane
     - detailed route, killed for memory (26 GB) in its first pass
     - 
     - 
     - 
     - 
     - 17,404 markers after the first pass of an earlier try
     - 
   * - lane detailed route, second try
     - 1c183bc, ``make route-lane``
     - lane
     - detailed route to 0 markers, then stopped at filler placement (DPL-0050, R fillers only); database not written
     - 
     - 
     - 
     - 
     - 0
     - 
   * - top clock tree on lane views from global route (:doc:`top_clock_first`)
     - f068808, ``make build/ahm_top/final/ahm_top.odb LANE_VIEW_SOURCE=grt``
     - top
     - clock tree
     - -295.2
     - -7.98
     - +11.4
     - not run
     - not run
     - 5,340 hold buffers
   * - top global route (:doc:`top_clock_first`)
     - f068808, same command
     - top
     - global route; detailed route stopped
     - -3763.1
     - -318.4
     - -573.8
     - 0
     - not run
     - cells moved up to 160 um
   * - lane detailed route and final database (:doc:`route_first`)
     - 28e29b7, ``make final-lane``
     - lane
     - final database and GDS
     - -0.9 (extracted)
     - -0.001
     - +5.0 (FF)
     - 
     - 0
     - 16,820 um2, 60%
   * - first sign-off run of the lane (:doc:`signoff_lane_first`)
     - b4f421b, ``signoff run signoff/ahm_lane.toml``
     - lane
     - sign-off
     - -0.9 (SS)
     - -0.001
     - +5.0 (FF)
     - 
     - 0 (deck, 60 of 300 windows)
     - 13,535 um2 of cells, 60.3%
   * - top with channel rows, chains by place (:doc:`top_clock_second`)
     - a6f8f59, ``make build/ahm_top/route/5_1_grt.odb NUM_CORES=8``
     - top
     - clock tree; global route stopped (shared chain cut out)
     - -38.2
     - -0.17
     - +11.7
     - 0
     - not run
     - 6,109 hold buffers
   * - top with chains by clock net, chain fixed (:doc:`top_clock_second`)
     - 6fe080c before its RTL change, same command
     - top
     - global route; detailed route stopped for the RTL change
     - -96.2 (output gate enable)
     - -0.10
     - +11.7
     - 0
     - not run
     - 1,457 + 489 hold buffers
   * - lane ECO, repair then route again (:doc:`lane_eco`)
     - 6fe080c, ``make eco-lane``
     - lane
     - ECO, routed again; dropped
     - -2.9 (extracted)
     - -0.007
     - -7.9 (FF)
     - 
     - 0
     - 20 cells added
   * - top after the RTL change (:doc:`top_clock_second`)
     - cc9fcf9, ``make build/ahm_top/route/5_1_grt.odb NUM_CORES=8``
     - top
     - global route
     - -18.3 (a lane's scan input)
     - -0.02
     - +11.9
     - 0
     - not run
     - 1,112 + 298 hold buffers, 38 clock repeaters
   * - lane ECO by threshold swaps (:doc:`lane_eco`)
     - 903e26a, ``make eco-lane NUM_CORES=4``, then ``signoff run``
     - lane
     - ECO and final database; LVS found 6 open nets, so not used
     - +6.2 (extracted)
     - 0.0
     - -7.1 (FF, on an open net)
     - 
     - 0
     - 2 cells swapped
   * - second sign-off run of the lane (:doc:`signoff_lane_second`)
     - 903e26a, ``signoff run signoff/ahm_lane.toml -j 4``
     - lane
     - sign-off, SIGNOFF OPEN
     - -0.9 (SS)
     - -0.001
     - +5.0 (FF)
     - 
     - 0 (deck); LVS passes
     - 13,535 um2 of cells, 60.3%
   * - top detailed route and final database (:doc:`signoff_top_first`)
     - cc9fcf9 ``make build/ahm_top/route/5_2_route.odb NUM_CORES=8``; 41c5a1b ``make final-top``
     - top
     - final database and GDS
     - -65.7 (extracted, flow constraints)
     - -0.28
     - -85.0 (FF, flow constraints)
     - 
     - 2 router markers (M7 pin spacing)
     - 28,100 cells, 13.8% of the rows
   * - first sign-off run of the top (:doc:`signoff_top_first`)
     - 41c5a1b, ``signoff run signoff/ahm_top.toml -j 6``
     - top
     - sign-off
     - -31.4 (SS)
     - -0.36
     - -15.0 (SS), -6.6 (FF)
     - 
     - see the record
     - 
   * - flat timing of both levels
     - 41c5a1b, ``make flat-timing``
     - both
     - flat timing at SS and FF, func and shift
     - -106.6 (SS func, lane scan outputs to the top's ports)
     - -1.07
     - +1.6 (SS func)
     - 
     - 
     - insertion 610 to 750 ps, skew 140 ps at SS
   * - idle power on the final databases
     - a6c10b4, ``make idle-power``
     - both
     - stopped before its figure: 216 clock-buffer pins of the top unmatched in the dump
     - 
     - 
     - 
     - 
     - 
     - 
   * - top synthesis with memory registers named by word (:doc:`top_rtl_names`)
     - 1f191b4, ``make synth-top NUM_CORES=2``; ``signoff run ... --only rtl -j 2``
     - top
     - synthesis; rtl on a database read from the netlist
     - 
     - 
     - 
     - 
     - 
     - 24,519 cells, as at 4096584
   * - flat timing with the gates passing the clock in shift (:doc:`own_checks_second`)
     - 44aff3d, ``make flat-timing`` on the final databases of 41c5a1b
     - both
     - flat timing at SS and FF, func and shift
     - -47.9 (SS func, ingress); +90.6 (SS shift)
     - -0.77
     - +1.6 (SS func), -16.3 (FF func), -16.3 (FF shift)
     - 
     - 
     - insertion 610 to 750 ps, skew 140 ps at SS
   * - idle power on the final databases (:doc:`own_checks_second`)
     - bf935a5, ``make idle-power`` on the final databases of 41c5a1b
     - both
     - 2.90% of the workload's standard-cell power (6.118 against 210.635 mW)
     - 
     - 
     - 
     - 
     - 
     - 
   * - lane without local clock gates, third pass (:doc:`lane_third_pass`)
     - 4096584, ``make synth-lane`` to ``make views-lane``
     - lane
     - final and views
     - -6.0
     - -0.015
     - +3.3 (FF)
     - 0
     - 0
     - 103,708 cells, 57.8% final
   * - whole sign-off run of the lane (:doc:`lane_third_pass`)
     - 066cfab, ``signoff run signoff/ahm_lane.toml -j 4`` (39 min)
     - lane
     - SIGNOFF FAIL on size (85,760 cells); ir and electrical pass
     - -6.0
     - -0.015
     - +3.3 (FF)
     - 
     - sign-off DRC pass
     - 
   * - top on the third lane, second pass (:doc:`top_second_pass`)
     - 066cfab, ``make place-top`` to ``make final-top``
     - top
     - final
     - +0.5 (global route)
     - 0.0
     - +11.8 (global route)
     - 0
     - 0
     - 27,768 cells
   * - whole sign-off run of the top (:doc:`top_second_pass`)
     - 066cfab, ``signoff run signoff/ahm_top.toml -j 6``
     - top
     - misses: hold, slew (5 pins), port skew, IR drop, sdc; mutants stopped for memory (88 min)
     - met
     - 
     - -3.3 (FF)
     - 
     - sign-off DRC pass (558 of 2,788 windows)
     - 
   * - flat timing of the second pass (:doc:`top_second_pass`)
     - 066cfab, ``make flat-timing`` (FF with ``FLAT_SDC=constraints/ahm_top.sdc`` of cf080df)
     - both
     - flat timing at SS and FF
     - -6.0 (SS func, inside the lane)
     - -0.118
     - -27.9 (FF func)
     - 
     - 
     - insertion 537 to 679 ps, skew 141.5 ps at SS
   * - drop of the top at the lanes, grid rebuilt on the placed top (:doc:`top_ir_lanes`)
     - 4977cee, ``top_pdn.tcl`` and ``views.tcl`` on copies of the databases of 066cfab, ``analyze_power_grid``
     - top
     - static drop 2.9 mV (0.42%) on VSS and 2.9 mV (0.41%) on VDD, from 52.8 and 39.1 mV
     - 
     - 
     - 
     - 
     - 
     - not routed or signed off
   * - P held at a diagonal ceiling (:doc:`tracking_quiet`)
     - a7f4972, ``make tracking``; ``signoff run ... --only design,bench,coverage,mutants -j 2`` on both levels
     - both
     - RTL only: model tracking, bench, coverage and mutants pass
     - 
     - 
     - 
     - 
     - 
     - not synthesised or laid out
   * - lane with 24 local gates at matching depths, fourth pass (:doc:`lane_fourth_pass`)
     - 498f01a, ``make synth-lane`` to ``make views-lane``
     - lane
     - final and views
     - +6.8
     - 0.0
     - +3.3 (FF)
     - 0
     - 0
     - 16,699 um2, 60% (flow's report)
   * - whole sign-off run of the fourth lane (:doc:`lane_fourth_pass`)
     - 498f01a with the pending rows of 5f681e4, ``signoff run signoff/ahm_lane.toml -j 4`` (37 min)
     - lane
     - SIGNOFF FAIL on electrical (34 pins, 336 ps); size, slack, DRC, LVS, IR pass
     - met
     - 
     - met
     - 
     - sign-off DRC pass
     - 
   * - ECO on the fourth lane (:doc:`lane_fourth_pass`)
     - e4ffe41, ``make eco-lane`` (10 threads, ``ECO_HOLD=0``)
     - lane
     - stopped in detailed routing (227 violations after two iterations)
     - 
     - 
     - 
     - 
     - 227
     - 2 buffers added
   * - top on the fourth lane, third pass (:doc:`top_third_pass`)
     - 498f01a with 5456ba6, ``make final-top``
     - top
     - final
     - -0.6 (global route)
     - 
     - -11.4 (FF, flow's report)
     - 0
     - 0
     - 28,305 cells, 14.1% final
   * - ECO on the third top (:doc:`top_third_pass`)
     - b90a202, ``flow/pnr/eco.tcl`` (4 threads)
     - top
     - stopped in detailed routing (60% of the first pass in 13 min)
     - 
     - 
     - 
     - 
     - 
     - 22 cells added
   * - sign-off of the third top's clocks and drop (:doc:`top_third_pass`)
     - e3ba83f, ``signoff run signoff/ahm_top.toml -j 4 --only lock,ir,clocks`` (16 min)
     - top
     - clocks and ir pass (VSS 0.57%, VDD 0.62%)
     - met
     - 
     - -11.4 (FF)
     - 
     - 
     - 
   * - idle power on the lane's fourth and the top's third pass (:doc:`idle_power`)
     - 090ae61 and f8b2843, ``make idle-power`` on that pass's final databases
     - both
     - 1.91% of the workload's standard-cell power (4.294 against 224.974 mW)
     - 
     - 
     - 
     - 
     - 
     - 
   * - lane, fifth layout pass (:doc:`lane_fifth_pass`)
     - 92db9bf, ``make NUM_CORES=10 final-lane views-lane`` from the fourth pass's tree
     - lane
     - final, views
     - +12.0 (sign-off)
     - 0.0
     - +1.6 (FF, sign-off)
     - 0
     - 0
     - 98,526 cells, 60.0% of the core
   * - sign-off of the lane's fifth pass (:doc:`lane_fifth_pass`)
     - 92db9bf, ``signoff run signoff/ahm_lane.toml -j 4`` (37 min)
     - lane
     - every check passes; FAIL only on the stale pending row of the slew miss
     - +12.0
     - 0.0
     - +1.6 (FF)
     - 
     - 0 (sign-off)
     - 
   * - sign-off of the lane's fifth pass with ``--record`` (:doc:`lane_fifth_pass`)
     - 92db9bf with the lane's pending rows removed, ``signoff run signoff/ahm_lane.toml -j 4 --record`` (40 min)
     - lane
     - SIGNOFF PASS
     - +12.0
     - 0.0
     - +1.6 (FF)
     - 
     - 0 (sign-off)
     - 98,526 cells
   * - revision B ECO on the routed lane (:doc:`revision_b_eco`)
     - 58c8ef0 and 18bcc83, ``make eco-revb NUM_CORES=4``; ``signoff run signoff/ahm_lane_revb.toml --only logic,timing,layout,decks,project -j 4``
     - lane
     - ECO routed and signed off in part; hold misses on the new captures, proof not complete
     - -12.0 (extracted, SS)
     - -0.147
     - -33.8 (SS, ``cfg_floor`` captures)
     - 
     - 0
     - 33 cells added, 2 removed, 0 moved
   * - revision B ECO, second round, on the lane rebuilt with slew repair at 30% (:doc:`revision_b_eco`)
     - 42fc24c, ``make eco-revb NUM_CORES=4 ROUTE_MEMORY_GB=32``; ``make equiv-revb`` at 033609e on the edited netlist
     - lane
     - edits and global routing; detailed routing stopped twice by the kernel for memory; proof passes
     - +12.0 (edit step, new nets without wire)
     - 
     - +1.6 (edit step; ``cfg_floor`` captures at least +12)
     - 
     - 
     - 66 cells added, 2 removed, 0 moved
   * - top, fourth layout pass (:doc:`top_fourth_pass`)
     - c63ef21 (scripts), ``make NUM_CORES=8 final-top`` on the lane's fifth-pass views
     - top
     - final
     - +21.4 (extracted)
     - 0.0
     - -8.7 (FF, extracted)
     - 0
     - 0
     - 28,648 cells, 13.4% of the rows
   * - ECO on the fourth top (:doc:`top_fourth_pass`)
     - c63ef21, ``make NUM_CORES=8 eco-top``
     - top
     - stopped: DRT-1231 in each of four detailed-routing attempts
     - 
     - 
     - 
     - 
     - 
     - 34 cells new or changed
   * - sign-off of the fourth top (:doc:`top_fourth_pass`)
     - c63ef21 with two pending rows removed, ``signoff run signoff/ahm_top.toml -j 4``
     - top
     - SIGNOFF FAIL: crossings, electrical, slack (hold), clocks (slew at TT)
     - met
     - 0.0
     - -20.2 (SS)
     - 
     - 0 (sign-off)
     - 
   * - flat timing on the lane's fifth and the top's fourth pass (:doc:`top_fourth_pass`)
     - 5c7fffb, ``make -j2 NUM_CORES=4 flat-timing``
     - both
     - insertion 468.5 to 552.6 ps and skew 84.1 ps at SS, skew 92.7 ps at FF
     - +12.0
     - 0.0
     - -35.2 (SS)
     - 
     - 
     - 
   * - development run of the top's leaf stage with strong leaf buffers (:doc:`top_fourth_pass`)
     - f7abee0, ``flow/pnr`` scripts by hand to global routing (stopped there)
     - top
     - leaves stage: spread 483 to 582 ps at SS; withdrawn
     - 
     - 
     - 
     - 
     - 
     - 
   * - idle power on the lane's fifth and the top's fourth pass (:doc:`idle_power`)
     - 5c7fffb, ``make -j2 NUM_CORES=4 idle-power``
     - both
     - 1.96% of the workload's standard-cell power (4.421 against 225.167 mW)
     - 
     - 
     - 
     - 
     - 
     - 
   * - revision B ECO, routed, on the lane's fifth pass (:doc:`revision_b_eco`)
     - 063990c, ``make NUM_CORES=6 eco-revb``; ``make equiv-revb equiv-revb-mutant``
     - lane
     - final; two routing sessions (the first stopped at a pin without access); proof passes, fails on the mutant
     - +12.3 (extracted)
     - 
     - +55.5 (SS, changed registers)
     - 0
     - 0
     - 66 cells added, 2 removed, 0 moved
   * - sign-off of revision B's lane (:doc:`revision_b_eco`)
     - af56f63, ``signoff run signoff/ahm_lane_revb.toml -j 4 --record --out build/signoff/lane-revb``
     - lane
     - SIGNOFF PASS (29 checks)
     - +12.3
     - 0.0
     - +2.0
     - 
     - 0 (sign-off)
     - 86,598 synthesised cells
   * - top, fifth layout pass (:doc:`top_fifth_pass`)
     - fdc3e76 (scripts), ``make NUM_CORES=8 final-top`` from placement on
     - top
     - final (from the routed database)
     - +8.2 (global route)
     - 0.0
     - +11.3 (global route)
     - 0
     - 0
     - 28,931 cells, 13.4% of the rows
   * - ECO on the fifth top (:doc:`top_fifth_pass`)
     - 7cf3b77 (scripts), edit step and ``flow/pnr/eco_route.tcl`` sessions by hand in a scratch folder
     - top
     - stopped in the second routing session (DRT-1231 in the first)
     - 
     - 
     - 
     - 
     - 
     - 9 cells new or changed, 18 nets
   * - sign-off of the fifth top, revision A (:doc:`top_fifth_pass`)
     - d6853fa, ``signoff run signoff/ahm_top.toml -j 4``
     - top
     - stopped by the kernel for memory after 21 checks; hold -2.8 ps at FF on one endpoint, electrical and clocks fail only on their stale pending rows
     - 
     - 
     - -2.8 (FF)
     - 
     - 
     - 
   * - flat timing on the lane's fifth and the top's fifth pass (:doc:`top_fifth_pass`)
     - c340561, ``make -j1 NUM_CORES=2 flat-timing``
     - both
     - insertion 481.3 to 576.7 ps and skew 95.4 ps at SS, 294.4 to 391.7 ps and 97.4 ps at FF
     - +12.0
     - 0.0
     - -26.8 (FF)
     - 
     - 
     - 
   * - sign-off of the fifth top, revision B (:doc:`top_fifth_pass`)
     - c340561, ``signoff run signoff/ahm_top_revb.toml -j 4 --out build/signoff/top-revb``
     - top
     - stopped by the kernel for memory after 27 checks, before DRC; hold -2.8 ps at FF on one endpoint, every other reported check passes
     - 
     - 
     - -2.8 (FF)
     - 
     - 
     - 
   * - sixth top, from its floorplan on views with earliest arcs (:doc:`top_sixth_pass`)
     - 8d9505f (scripts), ``make NUM_CORES=8 route-top``
     - top
     - detailed route, 49 min at 8 threads
     - +8.2 (global route)
     - 0.0
     - +6.2 (global route)
     - 0
     - 0
     - 2,072 hold buffers
   * - ECO and final of the sixth top (:doc:`top_sixth_pass`)
     - 8d9505f, ``make NUM_CORES=8 final-top``
     - top
     - final and GDS; 1 threshold swap, no wire changed
     - +10.6 (extracted)
     - 0.0
     - -5.4 to +3.1 (FF, extracted)
     - 
     - 
     - 
   * - flat timing on the lane's fifth and the top's sixth pass (:doc:`top_sixth_pass`)
     - 8d9505f, ``make -j1 NUM_CORES=2 flat-timing``
     - both
     - insertion 478.9 to 577.0 ps and skew 98.1 ps at SS, 290.9 to 390.9 ps and 100.0 ps at FF
     - +10.6
     - 0.0
     - +1.6 (FF)
     - 
     - 
     - 
   * - revision B's top: the top's ECO and final stages on revision A's final top with revision B's lane views (:doc:`revision_b_top`)
     - 24718b1, ``make final-revb-top``
     - top
     - final; 0 cells changed, database revision A's byte for byte
     - +10.6 (extracted)
     - 0.0
     - +3.1 (FF, extracted)
     - 
     - 
     - 
   * - sign-off of revision B's top (:doc:`revision_b_top`)
     - 24718b1, ``signoff run signoff/ahm_top_revb.toml -j 6 --record --out build/signoff/top-revb``
     - top
     - SIGNOFF PASS (30 checks), 1 h 56 min
     - +9.4
     - 0.0
     - +3.1
     - 
     - 0 (sign-off)
     - 
   * - one ``make signoff`` from a clean checkout (:doc:`clean_run`)
     - aef9ce9, ``make signoff`` in a clean clone, ``build/`` linked to an empty folder
     - both
     - failed: the kernel stopped revision B's lane ECO router when the top's sign-off started beside it; synthesis 5 min, lane layout 1 h 33 min and top layout 1 h 36 min (final DEF, netlists and views byte-identical to the signed-off ones), lane sign-off SIGNOFF PASS in 51 min
     - 
     - 
     - 
     - 
     - 
     - 
   * - second ``make signoff`` from a clean checkout, memory-safe schedule (:doc:`clean_run`)
     - edf8fe5, ``make signoff`` in a clean clone, ``build/`` linked to an empty folder
     - both
     - failed: two stages checked the lane's synthesis stamp at once (``mv: cannot stat``), so the top's layout never started; synthesis 7 min, lane layout 1 h 22 min
     - 
     - 
     - 
     - 
     - 
     - 
   * - third ``make signoff`` from a clean checkout (:doc:`clean_run`)
     - aca75f0, ``make signoff`` in a clean clone, ``build/`` linked to an empty folder
     - both
     - SIGNOFF PASS at both levels of both revisions (28, 29, 29 and 30 checks), every ``--record`` row equal to the committed one, final DEF and netlists byte-identical to the signed-off ones; whole run 6 h 14 min (top sign-off runs 1 h 23 min and 1 h 24 min), own checks all pass, both hand-offs built; the release run
     - +9.4
     - 0.0
     - +3.1
     - 
     - 0 (sign-off)
     - 
   * - spine placement of the top, first try (:doc:`top_spine_first`)
     - 95fb22c, ``make NUM_CORES=8 final-top`` on the release's lane, stopped in detailed routing
     - top
     - placement: spine item PASS; clock leaves 612 delay buffers on 527 leaves; global routing 51 extra iterations
     - -205.5 (global route, after repair)
     - 
     - -300.5
     - 0
     - 
     - 
   * - spine placement of the top, second try at density 0.35 (:doc:`top_spine_first`)
     - e3983b1, ``make NUM_CORES=3 TOP_PLACE_SPINE=1 PLACE_DENSITY=0.35`` up to the global-route stage
     - top
     - global route; latest leaves 619.5 ps at SS (limit 595)
     - -80.8 (global route, after repair)
     - 
     - +11.8
     - 0
     - 
     - 
   * - spine placement of the top, third try: register taps at the lane columns (:doc:`top_spine_first`)
     - f5dc78c, the top's stages from placement to global route with ``TOP_PLACE_SPINE=1 PLACE_DENSITY=0.35`` at 4 threads
     - top
     - global route; latest leaves 549.7 ps at SS (limit 595)
     - -56.3 (global route, after repair)
     - 
     - +12.0
     - 0
     - 
     - 
   * - the top's sign-off run at ``-j 12`` on the released top (:doc:`clean_run`)
     - 5ff33b0, ``signoff run -j 12 signoff/ahm_top.toml --out build/signoff/top-j12``
     - top
     - SIGNOFF PASS, 30 checks, 50 min (1 h 23 min at ``-j 6``), peak 36.5 GB
     - +9.4
     - 0.0
     - +3.1
     - 
     - 0 (sign-off)
     - 
   * - the own checks at ``-j 8`` (:doc:`clean_run`)
     - 5ff33b0, ``make -k -j8 NUM_CORES=4`` over the own checks
     - both
     - stopped: 48.1 GB in use, the kernel stopped a flat-timing session and a power model's compile
     - 
     - 
     - 
     - 
     - 
     - 
   * - fourth ``make signoff`` from a clean checkout, top runs at ``-j 12`` (:doc:`clean_run`)
     - a166cd4, ``make signoff`` in a clean clone
     - both
     - SIGNOFF PASS at all four levels in 5 h 09 min; own checks fail on the spine item (3,322 unit cells)
     - +9.4
     - 0.0
     - +3.1
     - 
     - 0 (sign-off)
     - 
   * - loud scenes returning to a held P, the restart rule in the model (:doc:`quiet_return`)
     - 3ce26de, ``make tracking`` and the sweep of ``model/tracking.py`` given there
     - model
     - 132 of 132 tracking runs pass; 480 of 480 sweep runs from amplitude 0.03 to 0.5 pass
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``make signoff`` of the restart rule, first part (:doc:`restart_run`)
     - 3ce26de, ``make signoff`` in a clean clone
     - lane
     - stopped in the top's clock-leaf stage: the lane's final stage read setup -4.1 ps at SS
     - -4.1
     - -0.007
     - +5.9
     - 0
     - 0 (router)
     - 
   * - lane setup ECO by threshold swaps (:doc:`restart_run`)
     - 0a2c74a, ``flow/pnr/vt_setup.tcl`` on the first part's routed lane
     - lane
     - 16 swaps, no cell added or moved, no wire changed
     - +8.0
     - 0.0
     - +5.9
     - 
     - 
     - 
   * - ``make signoff`` of the restart rule, second part (:doc:`restart_run`)
     - 0a2c74a, ``make signoff`` in the same clone and build folder
     - both
     - SIGNOFF PASS ``ahm_lane`` and ``ahm_lane_revb``; ``ahm_top`` fails hold at FF (-8.6 ps), its run stopped by the kernel for memory; ``ahm_top_revb`` not run
     - +8.0 (lane)
     - 0.0
     - -8.6 (top)
     - 0
     - 0 (lane sign-off)
     - 
   * - top hold ECO: threshold swaps, then hold buffers (:doc:`top_hold_eco`)
     - 432be88, ``make NUM_CORES=8 final-top`` in the clone of the restart rule's run
     - top
     - 8 swaps, 173 hold buffers, none moved; routed in two sessions (DRT-1231 in the first), 0 violations
     - 
     - 
     - +6.0 (the ECO's reading)
     - 
     - 0 (router)
     - 
   * - top clock-spread stage (:doc:`top_hold_eco`)
     - 432be88, the same make
     - top
     - 2 swaps of delay buffers to SLVT; register clock spread at SS 101.1 to 97.4 ps; final stage setup +16.0 ps (``clk``), hold +5.0 ps at FF
     - +16.0
     - 0.0
     - +5.0
     - 
     - 
     - 
   * - top sign-off after the ECO (:doc:`top_hold_eco`)
     - 432be88, ``signoff run -j 12 signoff/ahm_top.toml --record``
     - top
     - SIGNOFF FAIL: ``clocks`` (port skew 55.6 ps at SS against 50.9, clock slew 114.4 ps at TT against 60); 28 checks pass
     - +6.9
     - 0.0
     - +5.0
     - 0
     - 0
     - 
   * - ``make signoff`` of the raised-P rule (:doc:`raised_p_run`)
     - c9863a6 (top stages with the flow of d2bb6ca to aea8e07), ``make signoff`` in the main checkout
     - both
     - SIGNOFF PASS ``ahm_lane``; revision B's equivalence failed on its register pairing and the run started no more stages
     - +8.7 (lane)
     - 0.0
     - +2.4 (lane)
     - 0
     - 0 (lane sign-off)
     - 
   * - revision B's lane, by hand (:doc:`raised_p_run`)
     - 5924c11, ``make equiv-revb equiv-revb-mutant``; ``signoff run -j 4 signoff/ahm_lane_revb.toml --record --out build/signoff/lane-revb``
     - lane
     - proof UNSATISFIABLE, the mutant fails it; SIGNOFF PASS (29 checks)
     - +8.8
     - 0.0
     - +2.5
     - 
     - 0
     - 
   * - top of the raised-P rule, sign-off by hand (:doc:`raised_p_run`)
     - 5924c11 (the top of the run above), ``signoff run -j 12 signoff/ahm_top.toml --record``
     - top
     - SIGNOFF FAIL on slack (setup at a clock gate's enable, scan-shift hold); clocks pass; report not kept
     - -17.2
     - 
     - -12.8
     - 0
     - not read
     - 
   * - restart-rule trials of the high-P test (:doc:`returning_after_scene`)
     - a4ab830, ``model/restart_trials.py`` as given there; ``make tracking`` at 48c82e3
     - model
     - 0 of 480 after another scene above 5% at the 64th snapshot (9 before); 1,410 tracking runs pass
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``make signoff`` of the high-P rule (:doc:`returning_after_scene`)
     - 48c82e3 (top stages with the flow of 0d423f4), ``make signoff``; lane sign-off by hand with ``--record``
     - both
     - SIGNOFF PASS ``ahm_lane``; revision B's ECO and the top's ECO routing unfinished at the session's end
     - +13.5 (lane)
     - 0.0
     - +3.4 (lane)
     - 0
     - 0 (lane sign-off)
     - 
   * - second ``make signoff`` of the high-P rule (:doc:`high_p_rebuild`)
     - bb8c732 (RTL of 48c82e3, flow of 0d423f4), ``make signoff`` after synthesis by hand
     - both
     - unfinished: lane layout as in the first run; revision B's ECO routing and the top's detailed routing running when the run was stopped; no sign-off run
     - +13.5 (lane, setup stage)
     - 0.0
     - +3.1 (lane, setup stage)
     - 0
     - 0 (lane detailed routing)
     - 
   * - revision B's lane ECO through the router's windows (:doc:`eco_route_traps`)
     - 26f5232 (``make so-lane-layout``), 1dd0eae and 319374e (``make NUM_CORES=6 eco-revb eco-revb-cells``, ``make equiv-revb``), ``signoff run signoff/ahm_lane_revb.toml --record``
     - lane (both revisions)
     - revision B's lane routed in one attempt (237 nets taken off for the router's windows), threshold swaps, equivalence PASS; sign-off left running (23 checks passed, none failed)
     - +8.9 (revision B, after 9 swaps; -11.4 routed)
     - 0.0
     - +2.5 (revision B)
     - 0
     - 0 (revision B's routing)
     - 
   * - ``make signoff`` on a kept build folder, then the top by hand (:doc:`kept_build_run`)
     - 21423fd, ``make signoff`` (failed: the kernel stopped the top's ECO routing for memory); ``make NUM_CORES=8 final-top``; ``signoff run -j 12 signoff/ahm_top.toml --record`` at 6922249
     - both
     - SIGNOFF PASS ``ahm_lane_revb`` and SIGNOFF FAIL ``ahm_top`` on ``levels`` alone (28 checks passed); revision B's top routing when recorded
     - +8.9 (revision B's lane), +5.2 (top)
     - 0.0
     - +4.6 (revision B's lane), +4.1 (top)
     - 0
     - 0 (sign-off DRC)
     - 
