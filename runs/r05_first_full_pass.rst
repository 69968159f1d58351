r05: first pass with scan chains, clock trunk and routing
=========================================================

The RTL of commit 9117114 (the lookup's arbitration a cycle ahead, and the split, completion and write engine paths
registered earlier) was taken through the flow of commit 462b3e4: synthesis, scan flop swap, floorplan, global placement
with the chains stitched, detailed placement, the clock trunk and tree with timing repair, and global routing with its
repair. Global routing first overflowed; it was run again from the same clock tree database with the layer derate of
commit 8a8031f. Detailed routing was then restarted from the global route database, and fill, GDS and the sign-off run
followed. Timing up to global routing is at the slow corner in the func constraints, from the flow's own estimates; the
sign-off figures are in their own section. The first picture is the globally routed database, the second the GDS with M2
to M6 shown (M1 and the power straps above M6 hidden).

.. image:: r05_global_route.png
   :width: 600

.. image:: r05_routed.png
   :width: 600

Synthesis and scan
------------------

88,628 cells after synthesis (15,221 flops, 7,930 buffers, 65,465 logic cells), 11,412 um2 of standard cells. The
flop swap made 15,143 scan flops. The stitch script gave::

    [INFO FLW-0945] scan chains: 15143 flops in 16 chains of 946 to 947, 6 clock changes, each with a lockup latch
    [INFO FLW-0947] scan connections: 23821 um Manhattan, 3.9% of the 609333 um half-perimeter length of all signal nets

Placement
---------

.. list-table::
   :header-rows: 1

   * - database
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - r02 detailed placement (ff3673d)
     - -486.6
     - -964
     - \-
   * - r05 global placement
     - -326.5
     - -20.8
     - 510
   * - r05 detailed placement, after the flow's buffering
     - -204.4
     - -20.0
     - 498

The global placement figure is read before the flow buffers high-fanout nets (``c1_row[50]`` drove 67 fF with an
821 ps slew), so the detailed placement is the one to compare. Its worst families were::

    u_intake -> u_write      17 endpoints  worst -204.4 ps   u_intake.s2_keep -> u_write.act_release_beats[0]
    u_write -> u_write       55 endpoints  worst -192.1 ps   u_write.tk1_valid -> u_write.aw_credit[1]
    u_lookup -> u_lookup    125 endpoints  worst -172.1 ps   u_lookup.f_end_le_low[6] -> u_lookup.u_job_queue.entries
    u_write -> top            2 endpoints  worst -113.5 ps   (the write engine's job queue pointers)
    u_split -> u_split      220 endpoints  worst  -93.8 ps   u_split.nxt_ready -> u_split.nxt_addr[12]
    u_complete -> u_complete 11 endpoints  worst  -90.4 ps   u_complete.input_rec[109] -> the record queue

Each of these families was answered in the RTL afterwards (commits 37f9ef4, e793d00, b283e89), and run r06 places that
RTL.

Clock tree
----------

Arrival of ``clk`` at all 14,935 sinks, the 12 SRAM clock pins among them, on the tree before timing repair, with
placement parasitics (the platform's clock wire estimate of 51 ohm/um, pessimistic for the M6 and M7 trunk), read by
``make targets-clock`` one corner a session:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ps)
     - skew (ps)
     - registers alone, insertion / skew (ps)
   * - SS
     - 429.7
     - 60.9
     - 412.0 / 43.2
   * - TT
     - 344.6
     - 53.8
     - 325.8 / 35.0
   * - FF
     - 299.3
     - 51.0
     - 279.6 / 31.3

The latest sink at every corner is ``u_lookup.u_desc3.u_ram/clk``, which joined a leaf net 31.8 um from its nearest
register. The same tree built from LVT buffers with a four-stage trunk (first attempt on the placed database of d9d695a)
gave 594.0 ps and 128.8 ps at SS. The insertion target of 350 ps is missed at SS before routing.

Timing repair after the tree ended at::

    final |  14 |  960 |  129 |  1 |  42 | +0.0% |  0.018 | -4639.7 |  0.0 |  0 | u_write.axi_awaddr[31]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 1374 hold buffers.

so setup was met on the placement estimate and hold at 10 ps of margin, with 1,374 hold buffers.

Global routing
--------------

The first global route ran its extra iterations for over 20 minutes without clearing the overflow. A separate session on
the same database with five iterations reported::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6             1026353        229048           22.32%             2 /  1 / 315
    M7             1039258         31081            2.99%             1 /  2 / 291
    Total          7150694       1361883           19.05%             6 /  3 / 667

The congestion report placed every overflow on M6 and M7 over the state and descriptor macros of the lookup (x 124 to
141 um, y 95 to 163 um), where the east-west nets between the compare logic on both sides must cross on M6. Routing the
upper clock nets on M4 to M7 instead of M6 and M7 still left 220 overflows, while a derate of a tenth instead of a quarter
on M6 and M7 left none. The run was repeated from the clock tree database with that derate, set after placement::

    Total          7768064       1335020           17.19%             0 /  0 /  0

Repair after global routing then ended at -2.2 ps on one endpoint (``u_lookup.u_job_queue.entries[0][658]``).
Hold repair at global route added 570 buffers, and check_antennas found no violation on the global routes::

    [INFO RSZ-0032] Inserted 570 hold buffers.
    [INFO ANT-0002] Found 0 net violations.

Detailed routing
----------------

Detailed routing ran from the global route database with 8 threads and took 2 h 58 min at a peak of 38.9 GB::

    iteration     0       1      2     3    4    5 to 64
    violations    30,359  3,662  2,483  56   8    1

The 0th iteration left most of its markers on M2 (eolKeepOut 807, EOL 175) and M3 (metal spacing 388) after the 2nd
iteration, and they cleared by the 4th. One marker stayed from the 5th iteration to the 64th, which took about 40 minutes::

    violation type: Metal Spacing
        srcs: inst:u_lookup.u_state.u_ram net:u_lookup.u_desc1.ram_rdata\[0\]
        bbox = (141.3760, 119.0400) - (141.4000, 119.0880) on Layer M4

The state macro abuts descriptor 1 from below, and the wire to descriptor 1's lowest pin cannot keep M4 spacing to the
state macro's obstruction. Commit 2d4bec9 leaves a gap of 2.16 um between the two, with a placement blockage over it.
Fill, the final report and the GDS followed without error; the routed wire is 774,729 um with 1,036,215 vias.

Sign-off
--------

``signoff run`` ran on the final database in four groups side by side, each with its own output folder: timing, layout
and decks from the checkout of 2a445eb (constraints and configuration unchanged since fd4ac46), and logic with gatesim
from a checkout of the RTL 9117114 that r05 was built from (with the same constraints and configuration), so that
equivalence and the bench compare like with like. The function group (lock, design, bench, coverage, mutants) runs in CI and was not repeated here.

.. list-table::
   :header-rows: 1

   * - check
     - result on r05
   * - equiv, rtl, gatesim, size
     - pass
   * - structure
     - open: ``ahb_hreadyout`` and ``ahb_hresp`` constant, four input bits unread, all as the interface specifies; now
       listed with reasons (e13c63a)
   * - crossings
     - open: the core-ready crossing starts at the MBIST controller's reset copy, not at the synchronizer's output as
       listed; renamed (e13c63a)
   * - placement, macros, grid, antenna, lvs, corners, parasitics, sdc, constrained, exceptions
     - pass
   * - routing
     - one M4 spacing marker, as in the router's own report
   * - drc
     - pass on the 131 windows that the deck drew of 651; 114,712 markers in 19 rules that stock blocks also break are
       not judged
   * - power, ir
     - pass: 102.8 mW on the workload run at SS, 71.1 mW of it in the macros' Liberty views; static drop 0.99% (6.2 mV)
   * - clocks
     - open: clock slew 99.6 ps at TT against 60 ps at 36 register pins; mean ``clk`` arrival 350.7 ps at SS, skew
       43.0 ps, port skew 30.9 ps
   * - electrical
     - open: 161 pins over the 0.32 ns slew limit at SS; 14 ``scan_in`` ports reach an SI pin with no buffer
   * - slack
     - open, below

Worst slack by mode and corner (ps), with the number of failing endpoints where it is negative:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT / FF
     - hold SS
     - hold TT / FF
   * - func
     - -56.3 (176)
     - +127.7 / +163.0
     - -23.2 (2)
     - -15.8 / -13.7
   * - shift
     - -121.4 (346); outputs -2,713.5
     - +218.2 / +380.4; outputs -2,511.8 / -2,402.0
     - -212.8 (77)
     - -183.2 / -169.5
   * - capture
     - -121.4 (522); outputs -102.6
     - +127.7 / +163.0
     - -23.2 (2)
     - -15.8 / -13.7
   * - mbist
     - -56.3 (176)
     - +127.7 / +163.0
     - -23.2 (2)
     - -15.8 / -13.7

The func setup misses are in the lookup (``bypass_state`` to ``head_addr``), the family that b4450b9 restructures. The
other misses come from the constraints and the scan ports rather than the logic:

- The hold miss in func, capture and mbist runs from ``scan_in[13]`` straight to an SI pin. The chain's first flop has no
  buffer in front of it, which the electrical check reports too.
- In shift and capture, ``rst_n`` reaches the register resets and ``seg_tready`` and ``post_ready`` directly, because
  ``test_mode`` bypasses the reset synchronizer, and the constraints still give it the functional input budget.
- In shift, the constraints leave the hclk-to-clk crossings timed, so that the lockup latches are checked. That also
  times the synchronizers' D pins, which the scan enable keeps from capturing, and the hclk tree arrives about 250 ps
  before the clk tree.

Own scripts on the final netlist and database, with the sign-off parasitics::

    RESETSIM PASS        reset 290 s, reset_ports_open_cycles 2055
    MBISTSIM PASS
    SCANSIM PASS
    FAIL SS clk insertion 428.0 ps at u_lookup.u_desc3.u_ram/clk, skew 64.2 ps ... limits 350 ps and 80 ps
    pass TT clk insertion 346.4 ps ..., skew 58.6 ps
    pass FF clk insertion 303.4 ps ..., skew 56.6 ps
    pass utilization 32.6% of the 40413 um2 left by the macros, cells and macros 55.0% of the core
    pass SLVT 2026 of 93676 standard cells, 2.16%, limit 28%
    pass scan wiring 17897 um of 751486 um routed signal wire, 2.38% (763 scan nets whole, 15134 functional nets pruned), limit 4%
    pass 16 chains of 946 to 947 flops, every scan flop on one, at most one clock change each
    pass MBIST load 105.203 mW against the workload's 102.791 mW; sign-off's 0.989% drop at the workload is 1.27% at 1.25 times the larger load, limit 3%

The SS insertion of the routed tree (428.0 ps) agrees with the placement estimate (429.7 ps), so the tree of 8ce6f22 was
judged on placement (run r07). The IR load script first failed on this run, once on the format of sign-off's figures and
once on its old rule that MBIST must not be the larger load; 7f7a236 holds the drop at 1.25 times the larger load to
3%, as the specification asks.

Netlist simulations
-------------------

The netlist of the globally routed database (clock tree, hold buffers and chains in place) was written out and simulated
with the project's own scripts::

    cell_models: 189 cell models and 1 physical-only cells for 99849 instances of build/lead/r05net/5_1_grt.v
      reset              pass   216 s
        FIGURE reset_ports_open_cycles 2055
    RESETSIM PASS
    scan_chains: 15143 scan flops, chains of 946 to 947, definition compared
      scan               pass   287 s
    SCANSIM PASS
      clean-ahb          pass     6 s
      clean-tap          pass     7 s
      ranges-ahb         pass     6 s
      translation-tap    pass     6 s
      state-ahb          pass     6 s
      descriptor-tap     pass     7 s
    MBISTSIM PASS

MBIST took 20,651 to 20,666 cycles on this netlist; each run with a stuck-at cell in one macro model reported that
macro's fail bit alone, through AHB-Lite or the TAP.

Not done
--------

- Detailed routing to the end, fill, GDS and the hand-off views.
- ``signoff run`` on the final database, and the project's netlist simulations and target scripts on it.
- The clock figures after routing; the insertion delay at SS misses 350 ps before routing.
