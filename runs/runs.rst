Runs
====

Slow-corner setup and fast-corner hold are for the func mode unless stated. A dash means the stage was not reached.
Routed layout pictures from r11 on are written by ``make layout-image``; the earlier pictures came from KLayout and
OpenROAD image commands that were not kept as scripts. From r19 on the picture draws the macros with their names, the
standard-cell area, the clock trunk and the pin groups; r11 to r18 show the metal layers as drawn by the script's earlier
version.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - std-cell area (um2)
     - record
   * - r01
     - 8547101
     - detailed placement, global route
     - -385.4
     - -618
     - -6.6
     - 0
     - \-
     - 11,057
     - r01_first_placement.rst
   * - r02
     - ff3673d
     - detailed placement, global route
     - -486.6
     - -964
     - -7.6
     - 0
     - \-
     - 12,698 (placed)
     - r02_four_comparators.rst
   * - r03
     - 5b31e62
     - global placement
     - -215.7
     - -352
     - -7.7
     - \-
     - \-
     - 11,413 (synthesis)
     - r03_lookup_pipeline.rst
   * - r04
     - d9d695a
     - global placement
     - -357.3
     - -64
     - -6.0
     - \-
     - \-
     - 11,465 (synthesis)
     - r04_completion_flags.rst
   * - r05
     - 9117114
     - GDS and sign-off (flow of 8a8031f from global route on)
     - -204.4 placed; -56.3 sign-off
     - -20.0 placed; -1.30 sign-off
     - -23.2 sign-off (func, SS)
     - 667, then 0
     - 1 router marker; KLayout deck clean on 131 of 651 windows
     - 13,156 (final)
     - r05_first_full_pass.rst
   * - r06
     - b283e89
     - detailed placement
     - -245.0
     - -22.9
     - \-
     - \-
     - \-
     - 12,237 (synthesis)
     - r06_placement.rst
   * - r07
     - b4450b9
     - global route (clock tree of 8ce6f22)
     - -71.5 placed; -0.1 after repair at global route
     - -5.2 placed
     - repaired (1,748 buffers after the tree, 907 at global route)
     - 0
     - \-
     - 13,737 (global placement)
     - r07_placement.rst
   * - r08
     - 07e5ff4
     - global route (hold repair not finished)
     - +4.3 placed; +0.6 after repair at global route
     - 0
     - repaired after the tree (2,153 buffers)
     - 0
     - \-
     - 13,805 (global placement)
     - r08_placement.rst
   * - r09
     - 07e5ff4
     - global route (r08's placement, flow of 9db90e4); detailed route not finished
     - +0.79 after the tree; +17.5 after repair at global route
     - 0
     - met at global route (812 buffers)
     - 0
     - \-
     - \-
     - r09_clock_tree.rst
   * - r10
     - 07e5ff4
     - global route, three tree trials without repair (frozen outline, 4 threads)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - r10_tree_trials.rst
   * - r11
     - 07e5ff4
     - GDS and part of sign-off (flow of 2d48544, 8 threads, from a clean build folder)
     - -72.0 placed; +25.0 after repair at global route; -43.9 sign-off
     - -0.424 sign-off
     - -13.8 sign-off (FF, from scan_in[1])
     - 0
     - 0 router violations; LVS clean
     - 13,819 (placed)
     - r11_frozen_outline.rst
   * - r12
     - 07e5ff4
     - timing ECO on r11 (flow of b08cf68, 8 threads): repair step only; stopped in detailed routing
     - +10.1 after the ECO's repair (extracted, changed nets estimated)
     - 0 (same estimate)
     - +10.0 (same estimate)
     - \-
     - \-
     - \-
     - r12_eco_repair.rst
   * - r13
     - 07e5ff4
     - GDS and part of sign-off (flow of f0f7514, 8 threads, from a clean build folder)
     - -85.6 after the tree; +27.7 after repair at global route; -12.2 sign-off
     - -0.059 sign-off
     - -19.2 sign-off (FF, seg_tdata to the intake's input registers)
     - 0
     - 0 router violations; LVS clean
     - 13,819 (placed)
     - r13_tree_repair.rst
   * - r14
     - 07e5ff4
     - timing ECO on r13 (checkout of 1519fae, 8 threads), GDS and sign-off of every group but function and project
     - +0.7 after the ECO's repair (estimate); -1.8 sign-off (one endpoint)
     - -0.002 sign-off
     - +2.5 sign-off (FF)
     - 0
     - 0 router violations; 3 M6 spacing markers in sign-off's routing check; DRC deck and LVS pass
     - 14,458 (routed)
     - r14_eco.rst
   * - r15
     - 07e5ff4
     - timing ECO on r13 (checkout of 3abf55d, 8 threads): repair step as r16's without the trunk edit; detailed routing stopped twice, no result
     - +10.5 after the ECO's repair (estimate)
     - 0 (same estimate)
     - +10.0 (same estimate)
     - \-
     - \-
     - \-
     - r16_eco.rst
   * - r16
     - 07e5ff4
     - timing ECO on r13 (checkout of dd15501, 8 threads), GDS and the full ``make signoff``
     - +10.5 after the ECO's repair (estimate); -24.3 sign-off (41 endpoints)
     - -0.197 sign-off
     - -49.2 sign-off (FF, 501 endpoints)
     - 0
     - 0 router violations; no routing marker; DRC deck and LVS pass
     - 14,444 (routed)
     - r16_eco.rst
   * - r17
     - 07e5ff4
     - timing ECO on r13 (checkout of ed33825, 8 threads), GDS and the full ``make signoff``
     - +10.5 after the ECO's repair (estimate); +12.0 sign-off
     - 0 sign-off
     - -1.7 sign-off (FF, one scan input)
     - 0
     - 0 router violations; no routing marker; DRC deck and LVS pass
     - 14,444 (routed)
     - r17_eco.rst
   * - r18
     - 07e5ff4
     - hold round on r17 (scripts of 5f595d5, 8 threads), GDS, ``make signoff`` (SIGNOFF PASS) and ``make handoff``
     - +11.7 after the round's repair (sign-off's SPEF); +4.7 sign-off
     - 0 sign-off
     - +4.8 sign-off (FF)
     - 0
     - 0 router violations; no routing marker; DRC deck and LVS pass
     - 14,453 (routed)
     - r18_eco_hold.rst
   * - r19
     - 07e5ff4
     - one ``make signoff`` from a fresh clone (430675f, fast-forwarded to 5602baf during the ECO; 8 threads): base,
       timing ECO and hold round on their own extractions, GDS, sign-off and own scripts
     - +11.7 after the round's repair (own extraction); +4.7 sign-off
     - 0 sign-off
     - +4.8 sign-off (FF)
     - 0
     - 0 router violations; no routing marker; DRC deck and LVS pass
     - 14,453 (routed)
     - r19_clean_signoff.rst
   * - r20
     - 07e5ff4
     - ``make CLOSURE=flow`` from a fresh clone (9fc44ec, fast-forwarded to 9c88fb3; 8 threads): timing closed
       before detailed routing, one detailed routing of the block, one timing ECO round of 33 added and 5 resized
       cells, GDS, ``signoff run`` and own scripts; ``make targets`` fails (SS insertion 357.9 ps)
     - +45.1 global-route estimate; +11.8 sign-off of the routed layout; +11.6 sign-off after the ECO
     - 0 sign-off
     - +3.4 sign-off (FF)
     - 0
     - 0 router violations; no routing marker; DRC deck and LVS pass
     - 14,786 (routed)
     - r20_flow_closure.rst
   * - r21
     - 07e5ff4
     - ``make signoff CLOSURE=flow`` from a fresh clone (4230cdb; 8 threads): trunk end on the wide rule, 35% slew
       margin at global route, one timing ECO round of 161 added and 10 resized cells, ``signoff run`` and own scripts;
       ``make targets`` fails (insertion and skew at every corner, descriptor macro 1's clock feed)
     - +45.0 global-route estimate; +22.3 on the routed layout's extraction; +20.8 sign-off after the ECO
     - 0 sign-off
     - +0.9 sign-off (FF)
     - 0
     - 0 router violations; no routing marker; DRC deck and LVS pass
     - 14,518 (routed)
     - r21_flow_tree_feed.rst
   * - r22
     - 07e5ff4
     - ``make CLOSURE=flow`` in a copy of r21's clone and build (f25d14f, then 4ff1272; 8 threads; stages to placement
       kept): SRAM clock feeds chosen by wire, upper clock nets' global routes rebuilt on M6 and M7, the clock's gate
       before detailed routing (stopped the first start), one detailed routing, the ECO's repair (697 added cells);
       the ECO's routing met DRT-1231 once and its retry was killed out of memory; sign-off not run
     - +45.0 global-route estimate; -11.0 on the routed layout's extraction; +10.7 after the ECO's repair (own
       extraction)
     - -0.05 (routed layout's extraction, before the ECO)
     - -11.2 on the routed layout's extraction (the ECO's corners); +12.0 after the ECO's repair
     - 0
     - 0 router violations (detailed routing of the block)
     - \-
     - r22_flow_clock_routes.rst
   * - r23
     - 07e5ff4
     - ``make signoff CLOSURE=flow`` from a fresh clone with an empty build folder (a6a64e2; 8 threads; release 1.1):
       every stage to GDS, one detailed routing, one timing ECO round of 697 added and 5 resized cells (its routing
       met DRT-1231 once; the second attempt passed), ``signoff run``, own scripts and ``make targets`` pass
     - +45.0 global-route estimate; -11.0 on the routed layout's extraction; +10.7 after the ECO's repair (own
       extraction); +2.2 sign-off
     - 0 sign-off
     - +5.3 sign-off (FF)
     - 0
     - 0 router violations; no routing marker; DRC deck and LVS pass
     - 14,529 (routed)
     - r23_release_1_1.rst
   * - r24
     - 0db201c
     - ``make signoff`` from a fresh clone, restarted from the stage each change touched (176b799, 0db201c, 9e68a6a,
       720c4ce, then 38961dc; 8 threads): the repairs' own paths worst after the tree step at first; then the clock's
       gate stopped two starts at descriptor macro 3's 31 um SRAM feed (skew 95.2 and 90.7 ps at SS); with far feeds
       on M6 and M7 the gate passed (312.1 / 76.3 ps at SS), the block was routed once, the ECO's repair added 723
       cells and its routing took one attempt; ``signoff run``, own scripts and ``make targets`` pass (release 1.2)
     - +45.0 global-route estimate; +14.3 on the routed layout's extraction (the ECO's corners); +18.4 sign-off
     - 0 sign-off
     - -5.4 on the routed layout's extraction; +12.0 after the ECO's repair; +7.8 sign-off (FF)
     - 0
     - 1 router violation after the base routing (M3 spacing to the state macro's edge); 0 after the ECO's routing;
       no routing marker; DRC deck and LVS pass
     - 14,644 (routed)
     - r24_functional_repairs.rst
   * - r25
     - 3bbab45
     - ``make signoff`` from a fresh clone with an empty build folder in two starts (8 threads; release 1.3): the clock's
       gate stopped the first at the global-route estimate (skew 85.5 ps at SS); the second, with ``ROUTE_GATE=``,
       routed the block once, the ECO's repair added 689 cells and its routing took three attempts (DRT-1231 twice);
       ``signoff run``, own scripts and ``make targets`` pass (skew 78.0 ps at SS)
     - +34.0 global-route estimate; -1.9 on the routed layout's extraction (the ECO's corners); +10.0 after the ECO's
       repair; +7.3 sign-off
     - 0 sign-off
     - -8.2 on the routed layout's extraction; +12.0 after the ECO's repair; +9.2 sign-off (FF)
     - 0
     - 0 router violations after the base routing and after the ECO's routing; no routing marker; DRC deck and LVS pass
     - 14,672 (routed)
     - r25_hresetn_status.rst
