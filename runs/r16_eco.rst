r16: the timing ECO on r13 with the trunk edit and the clock roots routed again
================================================================================

r16 ran ``make eco`` from the checkout of dd15501 at 8 threads on r13's final database, with r13's sign-off SPEF files as
``ECO_SPEF``. Against r14 it added the trunk edit (the trunk's last buffer taken out, the tree's root fed by a new net
``clk_trunk_root`` that kept the trunk's 160 nm rule), the output port buffers, the second setup sizing and hold pass,
the rerouting of every net with a non-default rule (trunk and the three trees' roots), and the listed access pins. A run
r15 with all of these but the trunk edit was stopped twice in detailed routing and has no result.

Repair and routing
------------------

Repair took 337 s::

    ECO trunk end: clk_trunk_3 taken out, 12.2 um from root buffer clkbuf_0_clk_trunk_end, which clk_trunk_root now feeds
    ECO leaves cut: 17 of 341 (limit 55.0 ps at SS)
    ECO port buffers: 3
    ECO before                 setup   -12.2 ps     -66.9 ps   11 | hold   -30.5 ps  -3059.4 ps  440 | slew  55 cap   0 | cells 98883 SLVT 1485
    ECO after hold repair      setup    10.5 ps       0.0 ps    0 | hold    10.0 ps      0.0 ps    0 | slew   0 cap   0 | cells 100044 SLVT 1486
    ECO after hold repair 2    setup    10.5 ps       0.0 ps    0 | hold    10.0 ps      0.0 ps    0 | slew   0 cap   0 | cells 100044 SLVT 1486
    ECO cells: 1181 added, 2 resized, 6 threshold swaps, 1 removed
    ECO nets: 2352 changed, 1957 without wires

Detailed routing ran once, with the two listed pins' nets routed again from the start, and met no DRT-1231: 2,260, 140,
129, 6, 6 and 0 violations in six iterations, 32 min 28 s, peak 39.0 GB. The route stage took 2,334 s and the report and
GDS 416 s.

.. image:: r16_routed.png
   :width: 600

Sign-off
--------

``make signoff`` ran end to end for the first time (``SIGNOFF_ARGS="-j 12 --record"``, from the checkout of 8362ad4, whose
sign-off inputs equal dd15501's): ``SIGNOFF FAIL``, 25 checks pass; clocks and routing fail, slack and electrical are open.

- pass: lock, design, bench, coverage, mutants (survivors 10 and 90 as before), gatesim (24 of 24), size, equiv, rtl,
  structure, crossings, frozen (one removed cell passes), placement, macros, grid, power (105.42 mW), ir, drc, lvs,
  parasitics, corners, sdc, constrained, exceptions, goals.
- routing: no marker; the check fails only because the pending row rpe:routing is no longer needed. Routing the wide
  trunk and roots again with the changed nets removed r14's three spacing markers.
- electrical: ``port_buffers`` passes (the three scan outputs are buffered); two pins over the 0.32 ns slew limit at SS
  (``_153571_/B`` and ``_153627_/B``, 0.345 ns).
- slack: setup -24.3 ps at SS (41 endpoints; ``u_lookup.head_addr[3]`` to ``u_lookup.head_io[22]``), +128.0 ps at TT,
  +161.8 ps at FF; hold +3.6 ps at SS, -27.9 ps at TT (41 endpoints, a scan input), -49.2 ps at FF (501 endpoints;
  ``u_lookup.w_desc_we[1]`` to descriptor 1's ``ce_in``).
- clocks: clock slew 105.4 ps at TT at ``u_lookup.slot_offset[0][32]`` (5 pins over 60 ps); port registers up to 49.4 ps
  from the mean, against 47.05 ps (6 of 2,053).

``make targets`` (run by ``make signoff``) on sign-off's SPEF files: insertion and skew 443.1 / 141.3 ps at SS, 386.2 /
137.1 ps at TT and 358.6 / 136.0 ps at FF (r14: 366.3 / 71.4, 311.2 / 72.2 and 285.1 / 74.4), all at
``u_lookup.slot_offset[0][32]``; SLVT 1.49%, scan wiring 2.50%, chains and the MBIST IR comparison (1.8%) pass. The
floorplan check and ``make resetsim``, ``mbistsim`` and ``scansim`` on r16's netlist pass. At SS 3,418 of 16,563 sinks are over 350 ps. The clock
paths (read with a probe script that was not kept) show where:

.. list-table::
   :header-rows: 1

   * - stage at SS
     - r14
     - r16
   * - trunk's second buffer to the root's input (wire; r14 through the third buffer)
     - 22.2 ps of wire to the third buffer
     - 49.7 ps of wire, slew 150.0 ps
   * - root's output
     - 155.3 ps
     - 163.1 ps
   * - root's output to branch buffer 2_0_0's input
     - 33.1 ps
     - 50.5 ps
   * - branch 5_7's output to leaf 293's input
     - 37.7 ps
     - 67.8 ps, slew 210.8 ps

The routed lengths by layer, read from the DEF files:

.. list-table::
   :header-rows: 1

   * - net
     - r13 (make finish)
     - r16
   * - trunk to the root
     - 169.3 um (``clk_trunk_net_2`` and ``clk_trunk_end``), 3.0 um on M2 to M5
     - 221.6 um (``clk_trunk_root``), 42.9 um on M2 to M5; its global route took 99 um of M7
   * - root net ``clknet_0_clk_trunk_end``
     - 287.0 um, 24.8 um on M2 to M5
     - 296.8 um, 66.5 um on M2 to M5 (14.5 um on M2)
   * - branch net ``clknet_5_7__leaf_clk_trunk_end``
     - 204.3 um, 1.8 um on M2 to M5
     - 256.9 um, 83.6 um on M2 to M5

Routed again among the finished signal wires, the wide nets found no straight path on M6 and M7, and the global router
gave the branch net M4 and M5 guides. The repair step had timed these nets with the parasitics of their old wires, so it
did not see the change.

Open
----

The next run keeps the wires of the tree's nets whose pins do not change, and gives the new trunk net the default rule
(ed33825); r14's spacing markers beside the wide trunk wire may come back where a changed net passes one of the kept wide
wires. The branch nets that a leaf cut changes are still routed again.
