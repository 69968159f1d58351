r11: the frozen RTL and outline to GDS
======================================

r11 builds the frozen RTL (07e5ff4) with ``make finish`` at 8 threads from a clean build folder, on the outline of 7a746a4
and the flow of 2d48544: the trunk drawn 160 nm wide on M6 and M7, clusters within 50 um, and leaves over 45 ps at SS
upsized or cut once a branch.

Placement and scan
------------------

::

    synthesis     96,139 cells (8,849 buffers, 16,849 flops, 70,429 logic, 12 macros)
    floorplan     Design area 33490 um^2 54% utilization.
    placed        Design area 34117 um^2 55% utilization.
    [INFO FLW-0945] scan chains: 16771 flops in 16 chains of 1048 to 1049, 6 clock changes, each with a lockup latch
    [INFO FLW-0947] scan connections: 25403 um Manhattan, 4.0% of the 641117 um half-perimeter length of all signal nets

The placed design holds 94,260 standard cells of 13,819.2 um², tap cells aside. Setup at SS read -72.0 ps at detailed placement, and -94.6 ps once the tree was built (116 endpoints, worst at the output
``cpl_valid``). r08 had read +4.3 ps at placement on the earlier outline at 4 threads.

Clock tree
----------

::

    [INFO FLW-0952] round 1: 349 leaves, worst clock-pin slew 79.7 ps at the slow corner, 10 over 45 ps
    [INFO FLW-0952] round 2: 349 leaves, worst clock-pin slew 77.7 ps at the slow corner, 9 over 45 ps
    [INFO FLW-0952] round 3: 355 leaves, worst clock-pin slew 60.3 ps at the slow corner, 4 over 45 ps
    [INFO FLW-0953] 10 clock leaf buffers upsized, 6 clock leaves cut in two

Four leaves stay over 45 ps at SS because their branch nets already carry a cut copy. Repair after the tree took setup to
+0.03 ps and hold from -53.5 ps (1,561 endpoints, the intake's input registers ``u_intake.s0_data``) to +3.5 ps, short of
the 10 ps margin (RSZ-0064).

``make targets-clock`` on 4_cts.odb, placement estimate (which does not see the trunk's width):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, all sinks (ps)
     - skew (ps)
     - registers alone (ps)
   * - SS
     - 359.3 at ``u_lookup.u_desc3.u_ram/clk``
     - 67.6
     - 346.1 / 54.4
   * - TT
     - 301.4
     - 68.5
     - 287.7 / 54.8
   * - FF
     - 273.1
     - 70.6
     - 259.2 / 56.7

Netlist simulations on the tree's netlist
------------------------------------------

The netlist of 4_cts.odb, written by ``write_verilog``, was simulated with ``make scansim resetsim mbistsim NETLIST=...``
while the router ran. The final netlist passed the same three simulations (see Sign-off).

::

    scan_chains: 16771 scan flops, chains of 1048 to 1049, definition compared
      scan               pass   245 s  build/netsim/4_cts/scan.log
    SCANSIM PASS
      reset              pass   171 s  build/netsim/4_cts/reset.log
    RESETSIM PASS

Global route
------------

``make targets-design`` on 5_1_grt.odb (its routing and scan-wiring items fail there, since nothing is routed yet)::

    note standard cells 99130, 14315 um2; macros 12, 20117 um2; taps, fill and decap 6233, 182 um2
    pass utilization 34.3% of the 41721 um2 left by the macros, cells and macros 55.7% of the core
    pass SLVT 1133 of 99130 standard cells, 1.14%, limit 28%

::

    Total          7936049       1376357           17.34%             0 /  0 /  0
    [INFO RSZ-0034] Found 110 slew violations.
    [INFO RSZ-0038] Inserted 176 buffers in 109 nets.
    [INFO RSZ-0094] Found 1647 endpoints with setup violations.
    [INFO RSZ-0046] Found 1040 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 432 hold buffers.
    [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - global route
     - before repair
     - after repair
   * - setup WNS at SS (ps)
     - -183.3 (1,647 endpoints under the 30 ps margin)
     - +25.0 (12 under the margin)
   * - hold
     - 1,040 endpoints
     - met with the 10 ps margin (432 buffers)
   * - slew (20% margin)
     - 110 nets
     - 0 (176 buffers)

The tree on global routes was read by routing 4_cts.odb again with clock nets on M6 and M7, as the flow routes them, and
timing ``make targets-clock`` with the resulting parasitics (before the repair at global route):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, all sinks (ps)
     - skew (ps)
     - registers alone (ps)
   * - SS
     - 356.7 at ``u_lookup.u_desc3.u_ram/clk``
     - 76.1
     - 349.3 / 68.7
   * - TT
     - 300.8
     - 78.7
     - 288.5 / 66.3

The FF corner of that probe was not read. The latest sink at SS is a descriptor macro's clock pin, 7.4 ps after the latest
register. Its buffer stands beside the pin and shares the input net of the nearest leaf buffer, so the wire from that
branch net to the macro is the part that the registers do not see. The 5% late derate of the func constraints is counted
in these figures. r10's trial of the same tree read 346.1 ps at SS with a probe script that was not kept, so the two reads
are not directly comparable.

Detailed route
--------------

Detailed routing took 3 h 3 min at 8 threads with a peak of 40.7 GB, 12 minutes of it in pin access, and ended clean::

    iteration     0        1       2       3     4    5
    violations    33,477   3,834   2,579   57    7    0
    minutes       55.9     63.7    30.3    13.3  0.6  0.2

The 2.16 um gap between the state macro and descriptor 1 removed the marker that r05 kept from its 5th to its 64th
iteration.

.. image:: r11_routed.png
   :width: 600

Sign-off
--------

``signoff run --only`` ran one group a run side by side on the final database (timing at 6 cores, logic with gatesim,
layout and decks at 3 each), from the checkout of ca1d719; the function group runs in CI. The figures below were taken
before every group had finished, and a check that is not in the table had not reported.

.. list-table::
   :header-rows: 1

   * - check
     - result on r11
   * - size, equiv, crossings (12 of 12), gatesim (24 of 24), lvs, parasitics, corners, placement, grid, macros
     - pass
   * - scan shift, reset and MBIST simulations of the final netlist (``make scansim resetsim mbistsim``)
     - pass (MBIST: six runs, each injected fault reported for its own macro)
   * - structure
     - every item passes; the pending row for it was left over from r05 and is removed
   * - slack
     - setup -43.9 ps at SS in func, capture and mbist (36 endpoints, TNS -0.424 ns); hold -1.4 ps at SS, -6.4 ps at
       TT and -13.8 ps at FF (8 endpoints), all from ``scan_in[1]`` to an SI pin, in every mode
   * - electrical
     - slew over 0.32 ns at 79 pins at SS (worst 0.361 ns), 59 at TT and 68 at FF, in every mode
   * - power
     - pass, 105.09 mW on the workload run at SS
   * - routing
     - every item passes (nets with a non-default rule held to the LEF's spacing); its pending row from r05 is removed
   * - ir
     - first stopped: the configuration still gave the bump points of the earlier outline, which lie on no M9 strap of
       the frozen die; flow/bump_sources.py now prints them from the die size, and reproduces the old list for the old
       die. Rerun with the new points: pass, VDD 1.23% (7.75 mV at ``clkbuf_0_clk_trunk_end``), VSS 1.12% (7.07 mV)
   * - rtl
     - fail: 75 of 463 outputs, 1,331 register next states and 1,271 macro inputs differ, with 563 RTL registers and 346
       netlist registers unmatched; equiv and gatesim pass on the same netlist, and the cause has not been read

The worst setup path ends in the lookup's job queue. An AND5x1 drives 18 fF of routed wire with a 287 ps slew and takes
175 ps, which the estimate at global route did not show::

     1   18.0181    0.2865    0.1747    0.9205 ^ _106018_/Y (AND5x1_ASAP7_75t_R)
     ...
                                       -0.0439   slack (VIOLATED)

``make targets`` with sign-off's SPEF files::

    FAIL SS clk insertion 352.4 ps at u_lookup.u_desc3.u_ram/clk, skew 66.0 ps ... limits 350 ps and 80 ps
    pass TT clk insertion 299.1 ps at u_lookup.u_desc3.u_ram/clk, skew 68.5 ps ...
    pass FF clk insertion 273.8 ps at u_lookup.u_desc3.u_ram/clk, skew 71.7 ps ...
    pass SLVT 1133 of 99130 standard cells, 1.14%, limit 28%
    pass scan wiring 19012 um of 778041 um routed signal wire, 2.44% ..., limit 4%
    pass 16 chains of 1048 to 1049 flops, every scan flop on one, at most one clock change each

Against r05 (earlier RTL and outline), setup at SS improved from -56.3 ps (176 endpoints) to -43.9 ps (36), slew misses
at SS fell from 161 to 79 pins, the hold miss from -23.2 to -13.8 ps, and the insertion at SS from 428.0 to 352.4 ps.

Open
----

- Setup, hold and slew are left to the ECO stage (``make eco`` with sign-off's SPEF), which has not been run on r11.
- The descriptor macro's clock pin arrives 2.4 ps over 350 ps at SS, with the registers alone at 350.0 ps.
- The rtl check's differences are not explained yet.
- The clocks, drc, sdc, constrained, exceptions and project checks of r11 had not reported when these figures
  were taken, and ir was not rerun with the corrected bump points.
