r24: the repaired RTL through the flow closure
==============================================

r24 takes the RTL with the five functional repairs (review table, L7 to L11) through ``make signoff
SIGNOFF_ARGS="-j 14 --record"`` (``CLOSURE=flow``, 8 threads) in a fresh clone, restarted from the stage that each
change touched. The repairs widen the edge update to the whole 32-bit edge (the update queue, the lookup's context and
its compare, the completion's job and a high-half path in the range pipeline), correct the report buffer's append,
and add a filter of two flops per reader and a register for the TAP's fail bits. Synthesis gives 96,729 cells
(8,860 buffers, 17,085 flops, 70,772 logic cells and the 12 macros), which sign-off's size check counts as 96,717
against the frozen RTL's 96,127.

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
       global-route step ends at +45.0 ps setup and +10.0 ps hold on its estimate, as r23's did. Detailed routing,
       the finish stage and the ECO's repair ran, and the run was stopped at the start of the ECO's routing.
   * - 5
     - 38961dc
     - The same build folder, every stage up to the ECO's repair kept: the ECO's routing, the ECO's GDS, sign-off,
       the own scripts and ``make targets`` (below). SIGNOFF PASS. ``signoff/pending`` had lost the ``rpe:gatesim``
       row, and the stage inputs are 720c4ce's.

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

Routed layout and the ECO's repair
----------------------------------

Stage times of attempt 4 and of the stages that it kept, as ``make`` printed them (s)::

    synth 164   floorplan 144   global-place 439   place 417   cts 310 (attempt 3)   global-route 1402
    route 5105  finish 421      eco-repair 639

Detailed routing of the block (85 min) ended with 808,201 um of wire and one violation, which its last iterations
did not clear (``5_route_drc.rpt``)::

    violation type: Metal Spacing
        srcs: inst:u_lookup.u_state.u_ram net:u_lookup.u_desc3.ram_rdata\[30\]
        bbox = (131.6160, 119.0400) - (131.6340, 119.0560) on Layer M3

an M3 wire of descriptor macro 3's read data 16 nm inside the spacing of the state macro's top edge. The ECO's
routing, which runs the router again on the whole block, had not reached it. The ECO's repair read the routed layout
on its own extraction::

    ECO before                 setup    14.3 ps       0.0 ps    0 | hold    -5.4 ps    -20.6 ps    7 | slew   0 cap   0 | cells 100841 SLVT 2228
    ECO after hold repair      setup    14.3 ps       0.0 ps    0 | hold    12.0 ps      0.0 ps    0 | slew   0 cap   0 | cells 101562 SLVT 2228
    ECO cells: 723 added, 1 resized, 0 threshold swaps, 0 removed

Against r23's (setup -11.0 ps and hold -11.2 ps before its ECO, +10.7 ps after its repair) the routed layout meets
setup without a repair, and the ECO adds only hold buffers.

The ECO's routing and sign-off
------------------------------

The ECO's routing ran in a later start of the same ``make signoff SIGNOFF_ARGS="-j 14 --record"``, which kept every
stage up to the ECO's repair (``inputs unchanged``). It took one attempt (2,250 s; the four pins of
``flow/eco_access_pins.txt`` routed again, no DRT-1231) and ended with 0 violations and 808,730 um of wire. The M3
spacing violation of the base routing is gone from the ECO's layout, whose router markers and sign-off's routing check
both read 0. The ECO's GDS took 304 s. Then::

    SIGNOFF PASS rpe: 30 passed; not applicable: antenna, rebuilt, levels, record
    floorplan-check  PASS    resetsim  PASS    mbistsim  PASS    scansim  PASS    targets  PASS

Sign-off took 24 min 39 s with the own scripts beside it, and ``make targets`` 4 min 51 s after it. ``record`` is not
applicable in a run that writes the record: the 22 figures went to ``runs/signoff.csv``, committed from this run.
The picture ``runs/r24_routed.png`` is ``make layout-image`` of the signed layout (the ``eco`` variant's GDS). It
equals the picture drawn before the ECO byte for byte, since the picture draws no wiring.
Before the ECO's routing, sign-off's gatesim check alone (``-D variant=base``) passed the twelve bench runs on the
synthesized netlist and on the routed netlist before the ECO, from three random starts and from all ones (24 of 24).

.. list-table:: r24 against r23, sign-off and ``make targets``
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r23 (release 1.1)
     - r24
   * - setup at SS (func, capture, mbist)
     - +2.2 ps
     - +18.4 ps (``u_lookup.f_end_le_low[4]`` to ``u_lookup.u_job_queue.out_data[650]``)
   * - worst output at SS
     - +36.6 ps (``axi_wdata[89]``)
     - +25.5 ps (``axi_wdata[93]``)
   * - hold at SS, TT, FF
     - +26.6, +14.2, +5.3 ps
     - +29.1, +17.5, +7.8 ps
   * - clock insertion / skew at SS, TT, FF
     - 322.7 / 67.5, 274.1 / 69.3, 251.9 / 72.7 ps
     - 319.6 / 71.3, 269.6 / 69.9, 245.8 / 71.8 ps
   * - latest ``clk`` sink
     - ``u_complete.outstanding[122]``
     - ``u_lookup.u_desc3.u_ram/clk`` (registers alone 314.7 / 66.3 ps at SS)
   * - clock slew at TT
     - 48.7 ps
     - 48.5 ps
   * - IR drop at the workload, VDD / VSS
     - 1.77% / 1.65%
     - 1.90% / 1.57% (2.44% at 1.25 times the MBIST load of 109.0 mW)
   * - standard cells routed, SLVT
     - 100,759, 1,821 (1.81%)
     - 101,562, 2,228 (2.19%)
   * - cells after synthesis (sign-off's size check)
     - 96,127
     - 96,717
   * - signal wire
     - 806,735 um
     - 808,731 um
   * - scan chains, chain wiring
     - 1,048 and 1,049 flops, 2.52%
     - 1,061 and 1,062 flops, 2.50% (enable tree 2.94%)
   * - MBIST cycles in the bench
     - 20,631
     - 20,637
   * - mutants, coverage
     - 29 of 30 and 19 of 20; lines 99.6%
     - 28 of 30 and 19 of 20; lines 99.6% (2,440 of 2,450), branches 99.4%

Setup closes 16.2 ps better than r23's, because the routed layout already met setup before the ECO and the ECO added
only hold buffers (its routing gained 4.1 ps on the repair's +14.3 ps, where r23's lost 8.5 ps). The SRAM clock pin of
descriptor macro 3 is now the latest ``clk`` sink at every corner, 4.9 ps after the latest register at SS, on the M6
feed described above. The bench counts MBIST to the done that it reads at the ports. Read from the RTL, the agreement filter puts done on
the register view two ``hclk`` edges later than before (4 ns, 4.3 ``clk`` cycles), and the poll's read spacing rounds
that up; this was not traced in simulation.

Release run and hand-off views
------------------------------

``signoff run signoff/rpe.toml -D variant=eco -D frozen_start=base/6_final.odb --release -j 10`` on r24's build at
38961dc, with an ``--out`` of its own (``build/signoff/release``) and the ``runs/signoff.csv`` that the first run
wrote, gives::

    SIGNOFF PASS rpe: 31 passed; not applicable: antenna, rebuilt, levels

in 35 min 9 s. The record check holds the layout to ``runs/signoff.csv`` (24 of 24), the faults check catches 10 of
10 planted faults (4 of them netlist-simulation faults, planted only at a release) and gatesim passes 24 of 24.

``make handoff`` (8 min 57 s) wrote the views from the ``eco`` layout and ``make handoff-check`` (2 min 48 s) passed
every part (FILES, LEF, SDC for the four modes, TIMING flat and view at SS, TT and FF). ``rpe.v`` holds 101,574
instances (101,562 standard cells and 12 macros), the chains hold 1,061 and 1,062 flops, and the LEF's 969 signal
pins are r23's. The integration notes carry the views' figures.

Still open
----------

- 101,562 routed standard cells against the 100,165 that release 1.1 aimed at (723 of them the ECO's hold buffers).
- The ECO still routes on the whole routed block (2,250 s).
- The stages to the signed GDS add up to 3 h 13 min, and sign-off with the own scripts and targets to 29 min more,
  against the 3 h aimed at. r24 was not run from an empty build folder in one start.
- The bench's MBIST figure grew by six cycles (20,637); the filter's two ``hclk`` edges account for it on reading the
  RTL, not in a traced simulation.
