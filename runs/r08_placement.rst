r08: every endpoint met at placement
====================================

The RTL of commit 07e5ff4 was placed with the flow of that commit, which leaves a 2.16 um gap between the state macro and
descriptor 1 (2d4bec9). Timing is at SS in the func constraints on the flow's placement estimate, after the flow's
buffering and before any repair, as for r06 and r07.

.. image:: r08_placement.png
   :width: 600

What changed
------------

The completion port gets a two-entry registered stage, so that ``cpl_ready`` moves a read pointer and the stage's fill
state, and the report buffer and the completion queue pop on a registered ready. In a trial placement of the first form
of this change, the ``cpl_ready`` family closed at +176.2 ps, but paths through the input handshake (``close_accept`` to
``take_report``) reached -214.8 ps. Those decisions are now formed from flops, and the port's empty flag has a copy of its
own beside the input stage.

Sizes
-----

::

    synthesis      96,139 cells, 32,391.9 um2 with the macros (12,275 um2 of standard cells before the scan swap)
    floorplan      87,256 cells after the synthesis buffers are removed, 16,849 flops
    placed         94,145 cells; cells and macros 56.0% of the core (13,805 um2 of cells), FLOORPLAN PASS

Scan stitching::

    [INFO FLW-0945] scan chains: 16771 flops in 16 chains of 1048 to 1049, 6 clock changes, each with a lockup latch
    [INFO FLW-0947] scan connections: 25285 um Manhattan, 3.9% of the 643312 um half-perimeter length of all signal nets

Timing
------

.. list-table::
   :header-rows: 1

   * - detailed placement
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - r06 (b283e89)
     - -245.0
     - -22.9
     - 751
   * - r07 (b4450b9)
     - -71.5
     - -5.2
     - 200
   * - r08 (07e5ff4)
     - +4.3
     - 0
     - 0

The closest endpoints of ``clk`` are AXI4 write data outputs and two register paths::

    axi_wdata[118] (output)               397.70  393.43    4.27 (MET)
    axi_wdata[121] (output)               397.70  391.34    6.36 (MET)
    u_write.beats_pending[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  884.16  876.90    7.26 (MET)
    u_intake.u_records.entries[2][59]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  876.32  866.48    9.84 (MET)

The placed design meets the bar of -47 ps with no failing endpoint. The margin is thin: r05's sign-off read -56.3 ps where the flow's
estimate after repair at global route was -2.2 ps, so the flow's repair has to leave margin.
Clock tree
----------

The tree was built with the flow's scripts outside make, since a different thread count would have made make synthesize
again. Repair after the tree met setup on the estimate (+0.79 ps) and added 2,153 hold buffers. ``make targets-clock``
on the placement estimate:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ps)
     - skew (ps)
   * - SS
     - 365.8
     - 75.9
   * - TT
     - 304.0
     - 72.0
   * - FF
     - 273.7
     - 71.6

The latest sink at each corner is ``u_lookup.g_compare[3].g_source_staged.operand_part[42]``, whose leaf also has the
worst clock slew at TT, 100.1 ps (133 register pins over 60 ps). The same settings gave 353.6 ps and 71.2 ps on r07's
placement, so the tree is as sensitive to the placement as the trials in r07's record suggest. Global routing
--------------

::

    Total          7757395       1378947           17.78%             0 /  0 /  0

No overflow. With the global routes' parasitics setup read -109.9 ps on 1,653 endpoints (TNS -48.3 ns) before repair,
the worst at ``u_lookup.last_len[13]``, and repair ended at +0.6 ps with no failing endpoint. Hold repair at global route
was still running when this record was written, and detailed routing and sign-off were not run on this RTL in this
pass.
