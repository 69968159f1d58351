r18: the hold round on r17, signed off
======================================

r18 ran ``make eco-hold`` at 8 threads on r17's final database (flow variant ``eco_hold``), with the SPEF files that
sign-off's timing check wrote for r17 as ``ECO_HOLD_SPEF``, from the hold round of 5f595d5's ``flow/eco.tcl``. That
commit also moved the ECO's own extraction into a session of its own (``flow/eco_extract.tcl``), which r18, given its SPEF
files, did not run; the timing round of r17 is the same in both versions of the script.

First attempt
-------------

The first attempt extracted r17's layout in the ECO's own session. Its SPEF equalled sign-off's in every line but the
date, and its repair ended exactly as the second attempt's below, but its detailed routing began with 1,362,221
violations at 30% of the first iteration and reached 44.2 GB; it was stopped. The second attempt, timed on sign-off's SPEF
with no extraction in the session, began with 44 violations at 30%. The cause inside the extraction was not looked into;
the extraction now runs in a session that writes no database.

Repair and routing
------------------

Repair took 174 s::

    ECO before                 setup    12.0 ps       0.0 ps    0 | hold    -9.3 ps    -34.3 ps   12 | slew   0 cap   0 | cells 100044 SLVT 1486
    ECO after hold repair      setup    11.7 ps       0.0 ps    0 | hold     5.0 ps      0.0 ps    0 | slew   0 cap   0 | cells 100165 SLVT 1486
    ECO cells: 121 added, 0 resized, 0 threshold swaps, 0 removed
    ECO nets: 242 changed, 127 without wires

The ECO's session (both corners loaded, the flow's constraints with the scan ports free) read 12 endpoints under 0 ps
where sign-off, one mode and corner a run, read one; it repaired every endpoint under 5 ps. Detailed routing ran once:
298, 28, 16 and 0 violations in four iterations, 26 min 40 s, peak 39.2 GB; the route stage took 1,977 s and the report
and GDS 425 s.

.. image:: r18_routed.png
   :width: 600

Sign-off
--------

``make signoff`` with ``SIGNOFF_ARGS="-j 12 --record"`` from the checkout of b43349d (the scripts of 5f595d5) with an
empty pending list:
``SIGNOFF PASS rpe: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``.

.. list-table::
   :header-rows: 1

   * - item
     - r18
   * - setup (func, capture, mbist)
     - +4.7 ps at SS (``seg_len[5]`` to ``u_intake.s0_keep``), +122.6 ps at TT, +174.6 ps at FF; shift +589.6 ps at SS
   * - hold (every mode)
     - +26.0 ps at SS, +15.8 ps at TT, +4.8 ps at FF (mbist +6.8 ps at FF)
   * - clocks
     - clock slew 57.7 ps at TT (limit 60), skew 64.2 ps, mean latency 269.9 ps at SS, port registers within 37.5 ps of
       the mean
   * - electrical
     - no pin over; worst slew 0.296 ns at SS
   * - power, IR
     - 105.4 mW at SS on the workload; VDD 1.29% (8.14 mV), VSS 1.18% (limit 2.4% at one times the load)
   * - routing, DRC, LVS
     - 0 router violations, no marker, no open or short; the deck passes on 135 of 672 windows (119,260 markers of 19
       rules that stock blocks also break, not judged); LVS passes
   * - frozen
     - against r13: 1,302 cells added, 8 resized, 2 moved, 1 removed; logic, pins and outline unchanged
   * - function
     - bench 17 of 17, coverage (lines 99.6%, branches 99.5%), mutants 96.7% and 95.0% of control (survivors 10 and 90),
       gatesim 24 of 24, equiv, rtl

``make targets`` (run by ``make signoff``) on sign-off's SPEF files::

    pass SS clk insertion 340.7 ps at u_lookup.u_desc3.u_ram/clk, skew 71.4 ps ... limits 350 ps and 80 ps
    pass TT clk insertion 290.7 ps at u_lookup.u_desc3.u_ram/clk, skew 72.2 ps ...
    pass FF clk insertion 267.3 ps at u_lookup.u_desc3.u_ram/clk, skew 74.4 ps ...
    pass SLVT 1486 of 100165 standard cells, 1.48%, limit 28%
    pass scan wiring 19511 um of 781688 um routed signal wire, 2.50% (1501 scan nets whole, 16767 functional nets pruned), limit 4%
    pass 16 chains of 1048 to 1049 flops, every scan flop on one, at most one clock change each
    pass MBIST load 108.003 mW against the workload's 105.393 mW; sign-off's 1.29% drop at the workload is 1.66% at 1.25 times the larger load, limit 3%

Registers alone: 338.3 / 69.1 ps at SS. The same ``make signoff`` then passed the floorplan check, ``make resetsim``,
``make mbistsim`` (six runs, 20,651 to 20,666 cycles) and ``make scansim`` on r18's netlist, and exited 0.

``make handoff`` on r18 wrote every view (GDS, netlist, abstract LEF, SPEF, Liberty at SS, TT and FF, flat SDC for the
four modes, chain definition); its SPEF equals sign-off's in every line but the date. Its first start stopped with
ORD-0013 in the SPEF view, which then sourced setRC.tcl without Liberty; that view now uses ``flow/eco_extract.tcl``
(ebcef83).
