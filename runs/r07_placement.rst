r07: lookup, completion and split paths closed at placement; shorter clock tree
==============================================================================

The RTL of commit b4450b9 was placed with the flow of that commit, which adds the new clock tree settings (8ce6f22) and
the placement blockages over the narrow macro channels (d40c813). It was then taken through the clock tree and global
routing with the flow's own scripts, outside make, because later commits changed the RTL text and make would have
synthesized again. Timing is at SS in the func constraints, on the flow's placement estimate, before repair unless
stated.

.. image:: r07_placement.png
   :width: 600

What changed
------------

- Lookup (b4450b9): the final-step and edge flags are flops loaded from the next step, the buffer ends are summed ahead of
  the bypass select, wide signs and the IO sums are split into 16-bit halves, and the arbitration selects are decoded.
- Completion and split (f58cfab): the error flag and the report matches come from registered one-hot connection halves,
  the split's first region is prepared as carry-save sums, and region done and the next pop are flops.
- Floorplan (d40c813): a placement blockage over every channel between neighbouring macros that is too narrow for rows.
  A trial placement of the completion change had left a register in the 10.8 um channel between descriptor macros 2
  and 3, where detailed placement failed (DPL-0036).

Placement
---------

86,459 cells in the floorplan netlist (synthesis buffers removed), 16,768 flops. The synthesis report itself was lost
when a later make call restarted synthesis in the same folder. Scan stitching gave::

    [INFO FLW-0945] scan chains: 16690 flops in 16 chains of 1043 to 1044, 6 clock changes, each with a lockup latch
    [INFO FLW-0947] scan connections: 25125 um Manhattan, 3.9% of the 641042 um half-perimeter length of all signal nets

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

The failing endpoints by family::

    top -> u_complete                189 endpoints worst    -71.5 ps
    u_lookup -> u_lookup               2 endpoints worst    -35.2 ps
    u_complete -> top                  1 endpoints worst    -18.5 ps
    u_complete -> u_complete           2 endpoints worst    -14.2 ps
    u_write -> top                     1 endpoints worst     -9.6 ps
    u_intake -> u_intake               5 endpoints worst     -5.9 ps

Only the first family misses the -47 ps bar. It starts at the ``cpl_ready`` port, which selected the pop of the report
buffer and the completion queue and so fanned out to about 170 flops through three buffer levels::

     1   24.6   70.6   75.5  495.5 v cpl_ready (in)
     9   15.7   50.0   47.3  660.2 ^ place15302/Y (BUFx5_ASAP7_75t_L)
    12   22.1  146.7   84.6  744.8 ^ place15301/Y (BUFx2_ASAP7_75t_L)
    24   17.4  113.8  123.4  868.2 ^ place15300/Y (BUFx2_ASAP7_75t_L)
                16.4    0.0  955.5 ^ u_complete.cpl_addr[6]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)

Commit 07e5ff4 puts a two-entry registered stage at the port, so that ``cpl_ready`` moves only a pointer; run r08 places
it.

Clock tree
----------

The tree settings of 8ce6f22 (clusters of 50 within 60 um, 100 um between buffers, a buffer of its own beside each SRAM
clock pin) were first tried on r05's placement, where the SS estimate fell from 429.7 ps to 340.1 ps. On r07, with 16,482
sinks instead of 14,935, ``make targets-clock`` on the tree after repair gave:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ps)
     - skew (ps)
   * - SS
     - 353.6
     - 61.4
   * - TT
     - 290.8
     - 57.0
   * - FF
     - 262.4
     - 58.9

At SS the latest sink is a register, no longer an SRAM pin. Below the trunk (115 ps at SS) there are four buffers, whose loads
reach 48 to 66 fF::

     4   47.8   43.7   24.0 1081.0 ^ clkbuf_0_clk_trunk_end/Y (BUFx16f_ASAP7_75t_SL)
     8   49.5   47.3   48.9 1129.9 ^ clkbuf_2_1_0_clk_trunk_end/Y (BUFx16f_ASAP7_75t_SL)
    10   65.6   59.3   49.2 1179.1 ^ clkbuf_5_15__f_clk_trunk_end/Y (BUFx16f_ASAP7_75t_SL)
    50   36.6   33.1   48.2 1227.3 ^ clkbuf_leaf_89_clk_trunk_end/Y (BUFx16f_ASAP7_75t_SL)

A trial with ``BUFx24`` in the buffer list and at the root gave 362.4 ps, so the settings were kept. On r05, the
placement estimate and the routed figure agreed within 2 ps (429.7 and 428.0 ps), so SS still misses 350 ps by about
4 ps here.

Repair after the tree met setup on the estimate (+0.18 ps) and added 1,748 hold buffers.

Sign-off limits the clock slew to 60 ps at TT. With the global routes' parasitics, 266 register clock pins of r07 are
over it, the worst at 107.7 ps (``u_lookup.desc_word[0][37]``); r05's tree, with clusters of 30, had 36 pins over at
sign-off. Clusters of 50 save levels but load each leaf with about 37 fF, so the next tree has to meet both limits. Two trials
on r07's placement, each the tree alone with the SRAM buffers and legalization and no repair, read with the placement
estimate (on which r07's own tree has 81 pins over 60 ps at TT, worst 71.2 ps):

.. list-table::
   :header-rows: 1

   * - clusters
     - buffers
     - SS insertion (ps)
     - SS registers alone (ps)
     - TT worst clock slew (ps)
   * - 50 within 60 um (r07)
     - BUFx16f, BUFx12
     - 353.6
     - 353.6
     - 71.2
   * - 30 within 40 um
     - BUFx16f, BUFx12
     - 379.7
     - 360.6
     - 53.8
   * - 40 within 40 um
     - BUFx24, BUFx16f
     - 361.7
     - 346.8
     - 57.5

Neither meets 350 ps at SS, and the global routes add to the slew, so the trunk's 115 ps has to come down as well.

Global routing
--------------

::

    Total          7758628       1379944           17.79%             0 /  0 /  0

No overflow. Repair at global route ended at -0.108 ps on one endpoint (``u_complete.report_edge[74]``), after
starting at -31.6 ps on 1,447 endpoints. Hold repair stayed at -11.4 ps on one SI pin for about 400 iterations and then
met the 10 ps margin with 907 buffers; check_antennas found no violation. The stage took 48 minutes. Detailed routing
was not started in this pass.
