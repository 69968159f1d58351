r21: the flow closure again, with the trunk's end on the wide rule; a long SRAM clock feed misses the tree's targets
===================================================================================================================

r21 builds the frozen RTL (07e5ff4) with ``make signoff CLOSURE=flow SIGNOFF_ARGS="-j 14 --record"`` in a fresh clone
with an empty build folder, at 8 threads, on a new machine whose build folders were empty. Against r20 it changes three
things (commit 4230cdb):

- the trunk's end net (``clk_trunk_end``, from the trunk's second buffer to the tree's root) takes the trunk's wide rule
  (160 nm on M6 and M7) after the tree is built, in place of the tree builder's double-spacing root rule
  (``flow/post_cts.tcl``), against r20's ECO, whose router took 50 um of that net onto M4;
- design repair at global route keeps a 35% slew margin instead of 45% (``flow/closure_flow.mk``), against r20's 2,237
  repair buffers;
- the timing ECO after the flow closure repairs hold to 7 ps instead of 5 ps (``flow/eco.mk``), against r20's +3.4 ps
  at FF.

How it was run
--------------

``make place`` at 5e8dd81 (its inputs are those of 4230cdb), then ``make signoff CLOSURE=flow SIGNOFF_ARGS="-j 14
--record"`` at 4230cdb (the README commit after it changes no stage input). The picture ``runs/r21_routed.png`` is
``make layout-image`` of ``make finish``'s layout; the ECO's differs from it only in cells and nets too small to show. Beside the run, on
copies of its databases: global routings of the tree step's database with and without the wide rule (6 and 4
threads, during the global-route step and the ECO's routing), ``make ci`` in another clone (during the global-route
step), the tree's check on the global-route and routed databases, one incremental-routing experiment, and the
global-route step again in a copy of the clone with guide probes (below; its first start was stopped during the
ECO's routing to keep memory for it, and it ran again during sign-off).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r21
     - r20
   * - synth, floorplan, global-place, place
     - 194, 153, 543, 546 s (23 min 56 s)
     - 19 min 49 s
   * - cts
     - 5 min 25 s
     - 3 min 35 s
   * - global-route (leaves, constraints, repair at three corners)
     - 52 min 35 s
     - 53 min 1 s
   * - route (detailed routing 1 h 22 min 25 s, 40.2 GB)
     - 1 h 24 min 9 s
     - 1 h 2 min 55 s
   * - finish
     - 5 min 32 s
     - 5 min 15 s
   * - timing ECO: repair, route, report
     - 9 min 5 s; 1 h 22 min 22 s (the first attempt stopped on DRT-1231 at the scan input of ``u_split.rec[111]``
       after about 45 min, the second routed in 36 min 7 s); 4 min 35 s
     - 575 s, 36 min 6 s (and 26 min of stopped attempts), 4 min 39 s
   * - sign-off (``-j 14 --record``) with the own scripts beside it, then ``make targets``
     - about 31 min in all
     - 29 min 31 s, then ``make targets``
   * - ``make signoff`` after ``make place``
     - 4 h 40 min 50 s (5 h 4 min 46 s with synthesis to placement)
     - about 3 h 50 min of stage and sign-off time

Global route
------------

The closure's report lines (``flow/closure_route.tcl``; slack on the global-route estimate at three corners, input
ports' minimum delays 20 ps lowered)::

    CLOSURE global route               setup  -248.4 ps  -47242.6 ps 1245 | hold   -36.2 ps  -2642.1 ps  222 | slew 181 cap   0 | cells 97914 SLVT 440
    CLOSURE after leaves               setup  -249.9 ps  -45471.7 ps 1185 | hold   -44.1 ps  -4667.6 ps  346 | slew 163 cap   0 | cells 97940 SLVT 466
    CLOSURE constraints read again     setup  -249.9 ps  -44895.7 ps 1159 | hold   -44.1 ps  -6243.6 ps  634 | slew 163 cap   0 | cells 97940 SLVT 466
    CLOSURE after repair_design        setup  -177.5 ps  -17692.6 ps  606 | hold   -44.1 ps  -6354.5 ps  643 | slew  11 cap   0 | cells 98672 SLVT 505
    CLOSURE after repair_timing        setup    22.3 ps       0.0 ps    0 | hold     3.5 ps      0.0 ps    0 | slew  11 cap   0 | cells 100591 SLVT 1639
    CLOSURE after second pass          setup    45.0 ps       0.0 ps    0 | hold    10.0 ps      0.0 ps    0 | slew  11 cap   0 | cells 100634 SLVT 1689

Design repair at 35% added 732 buffers (r20 at 45%: 2,237) and left 11 pins over the limit, as r20's did; the routed
block holds 1,331 fewer cells than r20's before the ECO (100,638 against 101,965). Leaves: four rounds, 31 leaf buffers
upsized and 26 leaves cut (r20: 32 and 25). No overflow (17.42% of the tracks used).

The wide rule on the trunk's end: the first global routing of the tree step's database routed ``clk_trunk_end`` on M6
(123 um) and M7 (34 um) with the rule, and on M6 (137 um) and M7 (71 um) with the tree builder's rule (guide spans, the
same database and settings in both). On the extraction of the routed layout the net reads 2,137 ohm in 29 segments and
20.5 fF (r20, default width: 2,016 ohm, 20.6 fF): the extraction gives the wide wire a narrow one's resistance (plan,
section Clock tree), so the rule lowers only the global-route estimate.

Tree
----

``make targets-clock`` on each database (latest sink / spread of ``clk``, ps)::

    global route, global-route estimate   SS 345.3 / 91.0   TT 288.9 / 88.1   FF 261.3 / 87.3   (latest: descriptor macro 1)
    global route, placement estimate      SS 339.7 / 75.5   TT 285.8 / 75.2   FF 259.7 / 76.7   (latest: descriptor macro 3)
    make finish, own extraction           SS 366.0 / 101.4  TT 311.0 / 97.4  FF 283.3 / 95.6   (latest: descriptor macro 1)
    make finish, registers alone          SS 349.8 / 85.1   TT 295.0 / 81.4  FF 267.8 / 80.1

r20's routed layout read SS 340.6 / 77.0 ps at the same point. Every corner now misses both limits (350 and 80 ps), and
the registers alone miss the skew limit. The latest sink is descriptor macro 1's clock pin, at the north edge of the
lookup's macro column: its clock buffer stands 2.8 um from the pin, and is fed from ``clknet_5_7__leaf_clk_trunk_end``,
the net of the leaf buffer nearest the macro (``flow/sram_clocks.tcl``), whose driver stands 128 um south, at (123, 77)
um. On the extraction that net reads 6,040 ohm and 43.9 fF; the slew at the SRAM buffer's input is 240 ps at SS and the
wire and buffer take 120.4 ps, against 78.0 ps for descriptor macro 3's buffer::

    clkbuf_5_7__f_clk_trunk_end/Y (BUFx16f)            fanout 16  86.9 fF  slew 53.9  242.3 ps
    clkbuf_sram_u_lookup.u_desc1.u_ram/Y (BUFx16f)     fanout 1   25.2 fF  slew 36.0  362.7 ps  (+120.4)
    u_lookup.u_desc1.u_ram/clk                                                         366.0 ps

The net's global route decides it. The first global routing of the tree step's database (the experiments above, with
and without the wide rule) put it on M7 (156 um) and M6 (43 to 60 um); the flow's global-route database holds it on M5
(121 um), M4 (60 um) and M3 (54 um), with M6 and M7 at 25 and 28 um. The net drives only buffers, so the global router
counts it a non-leaf clock net, whose routes it keeps to the clock layers (M6 and M7 here); yet the guides written at
the end of the step leave them. Six of its loads are leaf copies that the leaf rounds added (``clk_split_4`` to
``clk_split_28``), so the net was routed again in the leaf rounds and after each legalization. In a separate experiment
on the tree step's database, one buffer added to this net and routed incrementally kept it on M6 and M7 (56 and 153 um).
The global-route step run again on a copy of r21's tree database, with the guides of every clock net that drives no
register printed after each step (guide spans over 6 um below M6), shows where it left them::

    global route    clknet_5_7__leaf_clk_trunk_end not listed (under 20 um below M6)
    leaf round 1    not listed
    leaf round 2    123 um below M6, 93 um on M6 and M7
    leaf round 3    147 um below M6, 52 um on M6 and M7

Three other such nets read below M6 from the first global routing on: ``clknet_2_0_0_clk_trunk_end`` (104 um below,
83 on M6 and M7), ``clknet_2_2_0_clk_trunk_end`` (34 and 174 um) and descriptor macro 3's own SRAM clock net
(30 um, under a macro's edge). At the end of that probe run, disconnecting and reconnecting the driver of each of the
four nets inside one more incremental routing left their guides exactly as they were, so that is no way to route them
again; a route that keeps them on M6 and M7 is still to be found.

Timing ECO
----------

One round of ``make eco`` on its own extraction, hold to 7 ps::

    ECO trunk end kept: root buffer clkbuf_0_clk_trunk_end is 118.5 um from clk_trunk_2
    ECO leaves cut: 4 of 341 (limit 55.0 ps at SS)
    ECO skew at FF: 95.6 ps (latest 283.3 ps at u_lookup.u_desc1.u_ram/clk) ... 95.6 ps, ten leaf buffers made one size smaller
    ECO port buffers: 0
    ECO before                 setup    22.3 ps       0.0 ps    0 | hold   -31.9 ps   -269.7 ps   29 | slew  62 cap   0 | cells 100638 SLVT 1693
    ECO after slew buffers     setup    22.3 ps       0.0 ps    0 | hold   -31.9 ps   -269.7 ps   29 | slew   0 cap   0 | cells 100641 SLVT 1693
    ECO after hold repair 2    setup    22.3 ps       0.0 ps    0 | hold     7.1 ps      0.0 ps    0 | slew   0 cap   0 | cells 100795 SLVT 1693
    ECO cells: 161 added, 10 resized, 0 threshold swaps, 0 removed
    ECO nets: 320 changed, 317 without wires

The trunk's end net kept its wires through the ECO's routing this time: on sign-off's SS SPEF of the ECO's layout
``clk_trunk_end`` reads 2,137.5 ohm in 29 segments and 20.5 fF, as on the extraction of ``make finish``'s layout (r20,
without the wide rule: 2,016 before, 3,408 ohm after). One run does not show whether the rule or chance kept it.
Descriptor macro 1's feed reads the same 6,040.4 ohm on both.

Setup on the extraction of the routed block is +22.3 ps at SS (r20: +11.8), so the 45 ps margin at global route held
with 23 ps to spare. The skew step cannot reach a spread set by a late SRAM pin: each smaller leaf buffer moved the
earliest register to another leaf, and the step kept all ten swaps although the spread ended where it began (95.6 ps).
It should keep a swap only where the spread falls; that is listed below.

Sign-off
--------

``signoff run`` of the ECO's layout (``-D variant=eco``, ``-j 14 --record``), inside ``make signoff``::

    SIGNOFF PASS rpe: 30 passed; not applicable: antenna, rebuilt, levels, record

Setup +20.8 ps at SS in func (worst ``u_write.stage_word[96]`` to ``u_write.w_entry[3][232]``), +132.6 ps at TT, +164.8
ps at FF; hold +22.7 ps at SS, +10.7 ps at TT and +0.9 ps at FF in every mode (worst at FF: the
scan path ``u_complete.update_conn[1][6]`` to ``[1][7]``/SI), TNS 0. Clock slew 46.9 ps at TT (limit 60), no clock pin
over. The record it wrote (``runs/signoff.csv`` in the clone: cell area 14,518.4 um2, routed signal wire 805,675 um) is
not committed, since release 1.0 stays the signed layout. Floorplan check, ``make resetsim``, ``make mbistsim`` and
``make scansim`` pass.

Hold at FF is 0.9 ps on sign-off against the 7 ps that the ECO repaired to on its own extraction, with the changed nets
estimated before they were routed; r20 lost 1.6 ps the same way (5 to 3.4 ps), r21 6.1 ps. The ten leaf buffers that
the skew step made smaller were on the ECO's timing when it repaired hold, so the loss is in the routing of the 320
changed nets or in the path's neighbours that the router moved; it was not traced.

``make targets`` on sign-off's SPEF files fails on the clock at every corner and passes the rest::

    FAIL SS clk insertion 365.8 ps at u_lookup.u_desc1.u_ram/clk, skew 104.0 ps (registers alone 349.5 / 87.7)
    FAIL TT clk insertion 310.7 ps at u_lookup.u_desc1.u_ram/clk, skew 98.2 ps (registers alone 294.7 / 82.2)
    FAIL FF clk insertion 283.1 ps at u_lookup.u_desc1.u_ram/clk, skew 95.5 ps (registers alone 267.6 / 80.0)
    pass SLVT 1693 of 100795 standard cells, 1.68%, limit 28%
    pass scan wiring 19489 um of 782158 um routed signal wire, 2.49%
    pass 16 chains of 1048 to 1049 flops, every scan flop on one, at most one clock change each
    pass MBIST load 108.715 mW against the workload's 106.126 mW; sign-off's 2.09% drop at the workload is 2.68% at
         1.25 times the larger load, limit 3%

Against r19 and r20
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (release 1.0)
     - r20
     - r21
   * - insertion / skew at SS, routed block before the ECO (own extraction)
     - \-
     - 340.6 / 77.0 ps
     - 366.0 / 101.4 ps (over both limits)
   * - insertion / skew at SS, TT, FF on sign-off's SPEF (``make targets``)
     - 340.7 / 71.4, 290.7 / 72.2, 267.3 / 74.4 ps
     - 357.9 / 75.0, 307.3 / 75.2, 283.7 / 77.4 ps
     - 365.8 / 104.0, 310.7 / 98.2, 283.1 / 95.5 ps (every corner over)
   * - setup at SS / hold at FF, sign-off
     - +4.7 / +4.8 ps
     - +11.6 / +3.4 ps
     - +20.8 / +0.9 ps
   * - clock slew at TT, sign-off
     - 57.7 ps
     - 46.4 ps
     - 46.9 ps
   * - setup at SS on the extraction before the ECO
     - -12.2 ps (r13, r19)
     - +11.8 ps
     - +22.3 ps
   * - standard cells after the ECO's repairs
     - 100,165
     - 101,996
     - 100,795 (over r19's by 630)
   * - detailed routings of the whole block
     - 3
     - 1, and the ECO's routing on the routed block
     - 1, and the ECO's routing on the routed block (two attempts)

Still open
----------

- The long SRAM clock feed: descriptor macro 1 is clocked through 130 um of a leaf-level net whose global route left the
  clock layers. Either the feed is built so that it cannot be long (a buffer of its own on the tree's upper nets, or a
  repeater halfway), or the step checks the upper clock nets' layers after each incremental routing and routes a net
  that left them again. ``make targets-clock ESTIMATE=global_routing`` on the global-route database showed the miss
  (345.3 / 91.0 ps at SS) before detailed routing; the step should stop there on it.
- Hold at FF: +0.9 ps at sign-off after the ECO repaired to 7 ps on its own extraction (r19: +4.8 ps).
- The skew step in the ECO keeps swaps that do not lower the spread.
- Cells: 100,795 after the ECO's repairs, 630 over r19's 100,165.
- Time: detailed routing took 1 h 22 min on this layout (r20: 1 h 1 min), and the ECO's routing on the whole block
  stopped once on DRT-1231 after 45 min before its retry: ``make signoff`` took 4 h 41 min after placement.
