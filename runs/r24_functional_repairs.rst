r24: the repaired RTL through the flow closure
==============================================

r24 takes the RTL with the five functional repairs (review table, L7 to L11) through ``make signoff
SIGNOFF_ARGS="-j 14 --record"`` (``CLOSURE=flow``, 8 threads) in a fresh clone, restarted from the stage that each
change touched. The repairs widen the edge update to the whole 32-bit edge (the update queue, the lookup's context and
its compare, the completion's job and a high-half path in the range pipeline), correct the report buffer's append,
and add a filter of two flops per reader and a register for the TAP's fail bits. Synthesis gives 96,729 cells
(8,860 buffers, 17,085 flops, 70,772 logic cells and the 12 macros) against the frozen RTL's 96,127.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - attempt
     - commit
     - outcome
   * - 1
     - 176b799
     - Stopped by hand in global routing. The tree step's repair ended at -38 ps with the repairs' own paths worst:
       ``u_complete.c1_pend``'s input (the C2 pending decision forwarded to R) and ``update_edge[0][16]`` (the straddle
       end compared with the edge's low half after the merge, then incremented; -41.2 ps at SS on the placement
       estimate, 24 levels from ``c2_beyond[0]``).
   * - 2
     - 0db201c
     - The two paths taken off C2 (each end's wrap found in C1, the pending row form written in W). The tree step
       ended at -32.7 ps on ``u_intake.ahead_queue[3]``, a path of the frozen RTL, and the global-route step at +45.0 ps
       setup and +10.0 ps hold on its estimate. The clock's gate stopped the run before detailed routing
       (synthesis to global route 48 min).
   * - 3
     - 9e68a6a
     - SRAM clock feeds chosen with a bound on the longest distance and three macros a net: descriptor macro 3 took a
       net 37.7 um away instead of 61.2 um. The gate stopped the run again.
   * - 4
     - 720c4ce
     - Far SRAM clock feeds moved up to M6 and M7 in the global-route step (below): the gate passes, and the
       global-route step ends at +45.0 ps setup and +10.0 ps hold on its estimate, as r23's did.

The clock's gate on the global-route estimate (``build/targets_grt``)::

    attempt 2  FAIL SS clk insertion 329.3 ps at u_lookup.u_desc3.u_ram/clk, skew 95.2 ps (registers alone ... )
               FAIL TT 274.0 / 90.9 ps, FAIL FF 246.7 / 89.6 ps (registers alone TT 253.9 / 70.8, FF 229.1 / 72.0)
    attempt 3  FAIL SS clk insertion 326.5 ps at u_lookup.u_desc3.u_ram/clk, skew 90.7 ps (registers alone 305.9 / 70.1)
    attempt 4  pass SS clk insertion 312.1 ps at u_lookup.u_desc3.u_ram/clk, skew 76.3 ps (registers alone 305.9 / 70.1)
               pass TT 259.0 / 74.7 ps, pass FF 233.7 / 75.5 ps (registers alone TT 253.4 / 69.0, FF 228.8 / 70.6)

Descriptor macro 3's clock pin faces the 10.8 um channel to descriptor macro 2, which has no rows (2 um halos, row
pieces under 14 um cut), so its clock buffer is legalized on the nearest row beyond descriptor macro 2, 31 um from the
pin, as since r11. On attempt 3's global routes, the last stages of that pin's clock path at SS, as OpenSTA's
path report (setup to an address pin) gives them::

    clkbuf_5_26__f_clk_trunk_end/Y            BUFx16f  fanout 16   67.0 ps
    clkbuf_sram_u_lookup.u_desc3.u_ram/Y      BUFx24   31.2 fF     47.1 ps
    u_lookup.u_desc3.u_ram/clk                slew 72.5 ps         27.7 ps (the wire)

The global-route step moved only the nets that drive no macro or register up to M6 and M7, so the feed kept the
global router's lower layers, where the platform's resistance is 2 to 4 times M6's. r23's gate read 316.4 ps at the
same pin. Attempt 4 moves a feed whose buffer stands more than 10 um from its pin up to M6 and M7 with the upper clock
nets (the macros obstruct only M1 to M4).

On attempt 4 the feed's global route runs on M6 from the buffer at x = 165.6 um to x = 185.0 um and on to the pin at
195.8 um, with M7 jogs and via stacks at both ends (``clock_routes_after.txt`` in the results folder), and the pin's
clock comes 14.4 ps earlier at SS than on attempt 3.
