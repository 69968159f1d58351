r23: release 1.1, the flow closure from a clean checkout
========================================================

r23 builds the frozen RTL (07e5ff4) with ``make signoff CLOSURE=flow SIGNOFF_ARGS="-j 14 --record"`` at a6a64e2 in a
fresh clone with an empty build folder, on an otherwise idle machine at 8 threads (``FLOW_CORES`` 8). Against r22's
scripts it changes only ``flow/eco_access_pins.txt`` (r22's DRT-1231 pin listed). Every stage ran, from synthesis to
the ECO's GDS, then ``signoff run``, the own scripts and ``make targets``. It gives::

    SIGNOFF PASS rpe: 30 passed; not applicable: antenna, rebuilt, levels, record
    floorplan-check  PASS    resetsim  PASS    mbistsim  PASS    scansim  PASS    targets  PASS

and took 234 min 49 s (console ``time``). The picture ``runs/r23_routed.png`` is ``make layout-image`` of the signed
layout (the ``eco`` variant's GDS). ``record`` is not applicable in a run that writes the record: the 22 figures went
to ``runs/signoff.csv``, committed from this run. The release run and the hand-off views are below.

Stages
------

Stage times as ``make`` printed them (s)::

    synth 148   floorplan 132   global-place 414   place 328   cts 231   global-route 1358
    route 4867  finish 288      eco-repair 484     eco-route 3800        eco 260

The stages to the signed GDS took 3 h 25 min (base flow 2 h 9 min, timing ECO 1 h 15 min). Sign-off's own run took about
22 min with the own scripts beside it, and ``make targets`` 5 min after it. From the tree step to the ECO's repair every
report line equals r22's second start (same tree: 6 leaf buffers upsized and 4 leaves cut at the tree step, 32 and 27
in the global-route step; 100,062 cells at its end; ECO before and after figures to the digit), so the flow repeats
exactly at 8 threads from an empty build folder.

The clock's gate before detailed routing, on the global-route estimate::

    pass SS clk insertion 316.4 ps at u_lookup.u_desc3.u_ram/clk, skew 73.6 ps   (registers alone 313.6 / 70.9)
    pass TT clk insertion 261.9 ps at u_complete.outstanding[117], skew 71.2 ps   (registers alone 261.9 / 71.2)
    pass FF clk insertion 238.0 ps at u_complete.outstanding[117], skew 73.7 ps   (registers alone 238.0 / 73.7)

Detailed routing of the block: 0 violations, 806,365 um of wire. The ECO's report lines::

    ECO before                 setup   -11.0 ps     -49.4 ps    8 | hold   -11.2 ps    -39.3 ps    9 | slew  11 cap   0 | cells 100064 SLVT 1823
    ECO after sizing           setup    10.7 ps       0.0 ps    0 | hold   -11.2 ps    -39.3 ps    9 | slew   0 cap   0 | cells 100069 SLVT 1821
    ECO after hold repair 2    setup    10.7 ps       0.0 ps    0 | hold    12.0 ps      0.0 ps    0 | slew   0 cap   0 | cells 100759 SLVT 1821
    ECO cells: 697 added, 5 resized, 4 threshold swaps, 0 removed

The ECO's routing read the repaired database and took the wires off the nets of the three listed pins. Its first
attempt stopped on DRT-1231 at ``u_intake.stage_wdata[53]``'s scan enable pin in the second optimization iteration,
about 35 min in (r22 stopped at ``u_write.done_rec[126]``'s, now listed, and did not meet this one). The retry loop
added the pin, and the second attempt, from the same repaired database with four pins' nets taken off, routed to 0
violations (peak 40.1 GB). The stage took 3,800 s. The pin is now listed in ``flow/eco_access_pins.txt``, so a build
from a later checkout starts with the four pins that r23's passing attempt had; that such a build then repeats that
attempt is reasoned from the equal inputs, not run.

Sign-off
--------

From sign-off's report (``build/signoff/rpe/report.json``) and ``make targets``:

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (release 1.0)
     - r23 (release 1.1)
   * - setup at SS (func, capture, mbist); shift
     - +4.7 ps (``seg_len[5]`` to the intake); +589.6 ps
     - +2.2 ps (``u_write.stage_word[100]`` to ``u_write.w_entry[3][228]``); +589.8 ps
   * - setup at TT / FF
     - +122.6 / +174.6 ps
     - +129.4 / +164.9 ps
   * - hold at SS / TT / FF (every mode)
     - +26.0 / +15.8 / +4.8 ps (mbist +6.8 at FF)
     - +26.6 / +14.2 / +5.3 ps
   * - worst output at SS
     - +26.1 ps (``axi_wdata[121]``)
     - +36.6 ps (``axi_wdata[89]``)
   * - ``clk`` insertion / skew, SS (registers alone)
     - 340.7 / 71.4 ps (338.3 / 69.1)
     - 322.7 / 67.5 ps (322.7 / 67.5)
   * - ``clk`` insertion / skew, TT and FF
     - 290.7 / 72.2, 267.3 / 74.4 ps
     - 274.1 / 69.3, 251.9 / 72.7 ps
   * - latest sink
     - descriptor macro 3's clock pin
     - ``u_complete.outstanding[122]`` (a register) at every corner
   * - ``clk`` mean arrival at the registers, SS / TT / FF
     - 269.9 / 222.7 / 199.1 ps
     - 257.1 / 210.8 / 187.7 ps
   * - port registers' largest distance from the mean (limit 47.1 ps)
     - 37.2 / 37.4 / 37.5 ps
     - 36.2 / 38.2 / 41.0 ps
   * - clock slew at TT (limit 60 ps)
     - 57.7 ps
     - 48.7 ps, no pin over
   * - static drop at the workload, VDD / VSS
     - 1.86% / 1.65% (105.4 mW)
     - 1.77% / 1.65% (106.2 mW); 2.26% at 1.25 times the MBIST load of 108.7 mW
   * - routed standard cells / SLVT
     - 100,165 / 1,486 (1.48%)
     - 100,759 / 1,821 (1.81%)
   * - standard-cell area, routed signal wire
     - 14,452.6 um2, 805,238 um
     - 14,529.1 um2, 806,735 um
   * - scan wiring (chains) / scan enable tree
     - 2.50% / 2.89%
     - 2.52% / 2.88%
   * - router violations, routing markers, DRC deck, LVS
     - 0, none, pass (135 of 672 windows), pass
     - 0, none, pass (135 of 672 windows; 120,096 stock markers of 19 rules counted), pass
   * - detailed routings of the whole block
     - three (base, timing ECO, hold round)
     - two: the base routing and the ECO's routing on the routed block (two attempts)
   * - ``make signoff`` time at 8 threads
     - 5 h 21 min (4 h 05 min on an idle machine; record r20); stages to the signed GDS 4 h 40 min
     - 3 h 55 min on an idle machine; stages to the signed GDS 3 h 25 min

Against the targets of release 1.1: SIGNOFF PASS with every own script passing, hold at FF +5.3 ps (at least +4.8),
insertion and skew within 350 and 80 ps at every corner, and clock slew within sign-off's limit are met. Four are missed
and stand in ``signoff/pending``:

- setup at SS +2.2 ps against the +4.7 ps aimed at (the specification asks for no violation, which is met). The ECO's
  repair read +10.7 ps on its own extraction with the new nets estimated; its routing took 8.5 ps.
- 100,759 routed standard cells against r19's 100,165: 690 of the ECO's 697 cells are hold buffers at its 12 ps margin,
  which gave +5.3 ps at FF at sign-off (r21, at 7 ps: +0.9 ps).
- the ECO still routes on the whole routed block (3,800 s with one attempt lost to DRT-1231), so the block is routed
  twice in time, though the base routing is the only one from empty.
- ``make signoff`` took 3 h 55 min against 3 h.

Estimate against extraction
---------------------------

On r22's identical layout ``make compare-estimates`` read the global-route estimate 46.6 ps optimistic at SS on average
over 230 endpoints (worst 76.1 ps). Probes on r22's databases (``base/5_1_grt.odb`` and ``base/6_final.odb`` with the
extraction of ``make compare-estimates``), run in this session:

- The worst endpoint, ``u_lookup.desc_word[2][34]``, is reached from ``u_lookup.p_valid`` through a select tree of
  fanouts 21, 40, 42, 23 and 54, not from a macro's read data: its path takes 798 ps on the estimate and 860 ps on the
  extraction, 31 ps in wire delays (131 to 162 ps over ten wires) and the rest in the cells behind them. The record of
  r22 put the loss on descriptor macros 2 and 3's read paths; that was wrong.
- Wire capacitance on the extraction is 0.90 times the estimate's (sum over 1,022 sampled nets over 0.3 fF).
- The extraction's resistance per net is 0.94 times the routed length on each layer at the platform's layer values plus
  15 ohm a via (11,648 nets over 20 um), so the layer values hold; but a third of that resistance lies in vias, 28 a
  net at the median, mostly the stacks down to the pins, which the global routes do not hold.
- The global-route estimate with the V1, V2 and V3 via resistance tripled (one trial, chosen from the via share above)
  read 28.9 ps optimistic on average (worst 62.8 ps, ``u_write.w_entry[2][6]``). On that endpoint the rest of the gap is
  an ``INVx1`` whose routed output slew is 187 ps against 131 estimated, and a capture clock 10 ps earlier on the
  extraction.

No setting was changed from this: the ECO round mends what the estimate misses. A via resistance for the estimate set
from these figures, with a smaller setup margin, is the next step to take the ECO's setup repair out.

Release run and hand-off views
------------------------------

``signoff run signoff/rpe.toml -D variant=eco -D frozen_start=base/6_final.odb --release -j 10`` on r23's build, with
an ``--out`` of its own (``build/signoff/release``), gives::

    SIGNOFF PASS rpe: 31 passed; not applicable: antenna, rebuilt, levels

in 37 min 10 s: the record check holds the layout to the ``runs/signoff.csv`` that the first run wrote (24 of 24),
the faults check catches 10 of 10 planted faults (4 of them netlist-simulation faults, planted only at a release), and
the mutants check reads 29 of 30 and 19 of 20 as before.

``make handoff CLOSURE=flow`` (10 min 11 s) wrote the views from the ``eco`` layout and ``make handoff-check`` passed
every part (FILES, LEF, SDC for the four modes, TIMING flat and view at SS, TT and FF). Against r19's views: ``rpe.v``
holds 100,771 instances (100,759 standard cells and 12 macros); the SS reference registers of the flat constraints are
now ``u_lookup.u_job_queue.entries[1][433]`` (``clk``, 1.9 ps before the mean at TT and 2.9 ps at FF),
``u_regs.result1[7]`` (``hclk``) and ``u_tap.dr_shift[9]`` (``tck``); the models equal flat timing to 0.1 ps on
setup and hold and read the latest clock-to-output 0.4 to 2.0 ps early; the clock pins' latest latency in the models is
297.4 / 324.0 ps at SS (rise / fall; r19 314.4 / 342.0). The integration notes carry these figures.

Still open
----------

- Setup at SS +2.2 ps against the +4.7 ps aimed at; the ECO's routing took 8.5 ps from its repair's figure.
- 100,759 routed standard cells against 100,165, mostly the ECO's 12 ps hold margin.
- The ECO routes on the whole routed block, and DRT-1231 met a new scan enable pin in each of r20 to r23.
- ``make signoff`` takes 3 h 55 min against 3 h.
- The ECO's clock step still has work on a fresh build: it kept the trunk and every SRAM clock buffer, but cut 2 of 341
  leaves whose clock slew on the extraction was over its 55 ps at SS (55.3 and 61.3 ps), so ``flow/eco_clock.tcl``
  stays.
- The global-route estimate misses the pins' via stacks (about 18 ps of its 46.6 ps mean at SS); not yet set in the flow.
