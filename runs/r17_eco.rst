r17: the timing ECO on r13 with the trunk edit, the clock tree's wires kept
===========================================================================

r17 ran ``make eco`` from the checkout of ed33825 at 8 threads on r13's final database, with r13's sign-off SPEF files as
``ECO_SPEF``. It differs from r16 in two points: the nets of the clock tree whose pins do not change keep their wires
(r16 routed every non-default-rule net again), and the new trunk net ``clk_trunk_root`` has the default rule.

Repair and routing
------------------

The repair step (484 s) ended as r16's: the trunk's last buffer taken out 12.2 um from the root, 17 of 341 leaves cut,
3 port buffers; setup +10.5 ps and hold +10.0 ps on the estimate after both passes; 1,181 cells added, 2 resized, 6
threshold swaps, 1 removed. Its log was overwritten by a later start of the stage that was stopped at once, so the count
of changed nets was not kept.

Detailed routing ran once: 1,991, 142, 97 and 0 violations in four iterations, 35 min 22 s, peak 38.9 GB; the route stage
took 2,654 s and the report and GDS 376 s. Routed lengths by layer from the DEF:

.. list-table::
   :header-rows: 1

   * - net
     - r13 (make finish)
     - r17
   * - trunk to the root
     - 169.3 um (``clk_trunk_net_2`` and ``clk_trunk_end``), 3.0 um on M2 to M5
     - 145.3 um (``clk_trunk_root``), 33.6 um on M2 to M5 (14.7 um on M2)
   * - root net ``clknet_0_clk_trunk_end``
     - 287.0 um, 24.8 um on M2 to M5
     - 286.7 um, 62.4 um on M2 to M5; its pins did not change, so the detailed router reworked parts of it
   * - branch net ``clknet_5_7__leaf_clk_trunk_end`` (a leaf on it was cut)
     - 204.3 um, 1.8 um on M2 to M5
     - 230.6 um, 41.2 um on M2 to M5

.. image:: r17_routed.png
   :width: 600

Sign-off
--------

``make signoff`` (``SIGNOFF_ARGS="-j 12 --record"``) from the checkout of 417ea46, whose sign-off inputs equal ed33825's:
``SIGNOFF FAIL``, 26 checks pass; routing and electrical fail only because their pending rows are no longer needed, and
slack is open.

- pass: lock, design, bench, coverage, mutants (survivors 10 and 90), gatesim (24 of 24), size, equiv, rtl, structure,
  crossings, frozen, placement, macros, grid, power (105.38 mW), ir, drc, lvs, parasitics, corners, clocks (44 of 44),
  sdc, constrained, exceptions, goals.
- routing: no marker. electrical: every item passes, ``port_buffers`` among them.
- slack: setup met in every mode and corner (+11.95 ps at SS); hold -1.65 ps at FF in all four modes at one endpoint,
  ``scan_in[4]`` to ``u_intake.u_records.entries[1][11]`` SI, behind two hold buffers and the port buffer.

``make targets`` (run by ``make signoff``) on sign-off's SPEF files::

    pass SS clk insertion 340.7 ps at u_lookup.u_desc3.u_ram/clk, skew 71.4 ps ... limits 350 ps and 80 ps
    pass TT clk insertion 290.7 ps at u_lookup.u_desc3.u_ram/clk, skew 72.2 ps ...
    pass FF clk insertion 267.3 ps at u_lookup.u_desc3.u_ram/clk, skew 74.4 ps ...
    pass SLVT 1486 of 100044 standard cells, 1.49%, limit 28%
    pass scan wiring 19509 um of 781562 um routed signal wire, 2.50% ..., limit 4%
    pass 16 chains of 1048 to 1049 flops, every scan flop on one, at most one clock change each
    pass MBIST load 108.003 mW against the workload's 105.379 mW; sign-off's 1.29% drop at the workload is 1.66% at 1.25 times the larger load, limit 3%

Registers alone: 338.5 / 69.2 ps at SS. At SS the root's input is reached at 98.7 ps and its output at 130.8 ps, against
r14's 155.3 ps at the root's output. The floorplan check, ``make resetsim`` and ``make mbistsim`` passed; ``make scansim``
was stopped to free memory for the next run's detailed routing and has no result on r17.

Open
----

The one hold endpoint. The ECO's repair times its changed nets on placement estimates; a second round on this layout,
with its extracted parasitics, repairs hold alone (``make eco-hold``, r18).
