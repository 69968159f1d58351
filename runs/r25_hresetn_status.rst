r25: MBIST status across hresetn
================================

r25 takes the RTL of 3bbab45 through ``make signoff SIGNOFF_ARGS="-j 14 --record"`` (``CLOSURE=flow``, 8 threads) in
a fresh clone with an empty build folder. The RTL differs from r24's in ``rpe_regs.sv`` alone.

Cause and fix
-------------

After ``hresetn`` alone, the first two AHB-Lite transfers read MBIST_STATUS as neither busy nor done, and STATUS with
core ready set while MBIST drained or ran, or with done clear after a run. The agreement filter of release 1.2
(``pair_last``, ``pair_stable``) and the busy and done views behind it were reset by ``hresetn``, while the
synchronizers in front of them have no reset and held the core's state. After the release the filter needed two
``hclk`` edges with equal samples and the views a third before the held state reached the read data again.

The filter and the views now have no ``hresetn`` reset. The fail bits lose it too: with it, an ``hresetn`` edge just
after the synchronized done fell (``rst_n`` clearing done) cleared them while the done view, three ``hclk`` edges
behind, still read 1, so a read could show done without the fail bits of its run. The other ``hclk`` registers that
take a ``clk`` level are the synchronizers, which had no reset already. The TAP's copy of the filter and its fail bits
are reset by ``trst_n``; from Test-Logic-Reset the shortest path to a Capture-DR of MBIST_STAT takes twelve ``tck``
edges, and the filter refills in four, so the first capture shows the current state (read from the RTL, and seen in
the bench below).

Two directed cases were added inside the twelve bench runs (review table, L12):

- ``test=resets``: 24 ``hresetn`` pulses of 1 to 12 ``hclk`` cycles before an MBIST run, 2,000 cycles into a drain held
  by write responses, 1,000 cycles into the March and after the run, each followed by five reads of MBIST_STATUS or
  STATUS from the first cycle after the release, and a ``trst_n`` pulse at each point followed by the first Capture-DR
  of MBIST_STAT.
- ``test=mbist_traffic``: the same 24 pulses after the run that finds the stuck cell in descriptor macro 3, and
  ``hresetn`` low at the third ``hclk`` edge after ``rst_n`` falls in its ``rst_n`` case.

.. list-table:: The new cases on three RTLs (Verilator, bench runs as ``make bench`` gives them)
   :header-rows: 1
   :widths: 34 22 22 22

   * - case
     - RTL of 87d6691
     - 3bbab45 with the fail bits' ``hresetn`` reset kept
     - 3bbab45
   * - ``test=resets``, 96 pulses
     - 72 pulses with a wrong read
     - not run
     - pass
   * - ``test=mbist_traffic``, 24 pulses after the failing run
     - 24 with a wrong read
     - pass
     - pass
   * - ``test=mbist_traffic``, ``hresetn`` at the third edge after ``rst_n``
     - pass (the restarted view reads done 0, which the rule allows)
     - fail (MBIST_STATUS 00000002 read 9.0 ns after ``rst_n`` fell)
     - pass

On the RTL of 87d6691 the reads after a pulse were::

    drain held     MBIST_STATUS 00000000 00000000 00000001 00000001 00000001   STATUS 00000001 00000001 00000004 ...
    March          MBIST_STATUS 00000000 00000000 00000001 ...                  STATUS 00000000 00000000 00000004 ...
    after the run  MBIST_STATUS 00000000 00000000 00000002 ...                  STATUS 00000001 00000001 00000009 ...

The twelve runs pass on 3bbab45 with the cases of 4b8449a; ``test=resets`` grows from 185,703 to 214,644 cycles and
``test=mbist_traffic`` from 76,681 to 80,598. With ``LOOKUP_COMPARATORS`` = 8 (the RTL's default changed in a copy)
the new cases pass, and fail on the RTL of 87d6691, as at 4. Five other runs fail at 8 on the bench's lookup capture
check alone, which assumes two compare passes (see Still open).

Layout
------

Synthesis gives 96,286 cells (8,689 buffers, 17,085 flops, 70,500 logic cells and the 12 macros) against r24's
96,729. The flop count is r24's; the reset gating of sixteen flops is gone, and ABC's mapping of the rest differs,
most in the lookup. Stage times of the first start (s)::

    synth 177   floorplan 174   global-place 460   place 411   cts 306   global-route 1735

The global-route step started from a worse estimate than r24's, with the lookup's ``last_len`` paths worst, and its
repairs closed it with more cells and more SLVT::

    r25  CLOSURE global route         setup  -202.6 ps -141446.9 ps 3049 | hold -28.2 ps | cells  99581 SLVT  523
         CLOSURE after second pass    setup    34.0 ps       0.0 ps    0 | hold  10.0 ps | cells 101346 SLVT 3221
    r24  CLOSURE global route         setup   -93.2 ps   -7869.1 ps  584 | hold -25.0 ps | cells  99322 SLVT  448
         CLOSURE after second pass    setup    45.0 ps       0.0 ps    0 | hold  10.0 ps | cells 100839 SLVT 2226

The clock's gate on the global-route estimate then stopped the run before detailed routing::

    note SS clk registers alone: insertion 312.2 ps, skew 75.4 ps
    FAIL SS clk insertion 322.4 ps at u_lookup.u_desc3.u_ram/clk, skew 85.5 ps (earliest 236.9 ps at u_lookup.last_start[28])
    FAIL TT 270.0 / 84.5 ps, FAIL FF 245.8 / 86.3 ps (registers alone TT 260.7 / 75.2, FF 237.1 / 77.6)

against r24's 312.1 / 76.3 ps at SS on the same feed. Descriptor macro 3's feed is routed on M6 as in r24 (its buffer
30.7 um from the pin), so the extra 10 ps come from the tree above it, whose registers also end 6 ps later; the cause
in the tree was not traced. The gate's estimate had read 5 ps more skew than r24's routed layout, and the ECO's skew
step delays the earliest leaves while the spread at FF is over 78 ps, so the second start routed without the gate
(``ROUTE_GATE=``), keeping every earlier stage.

Detailed routing of the block took 5,178 s and ended with 0 violations, the finish stage 382 s. The ECO's repair
(611 s) read the routed layout on its own extraction::

    ECO skew at FF: 79.1 ps (latest 257.4 ps at u_lookup.u_desc3.u_ram/clk, earliest 178.3 ps at u_translate.cmd_result[33])
    ECO skew: leaf buffer clkbuf_leaf_247_clk_trunk_end BUFx16f_ASAP7_75t_SL to BUFx12_ASAP7_75t_SL
    ECO skew at FF: 78.1 ps
    ECO before                 setup    -1.9 ps      -1.9 ps    1 | hold    -8.2 ps    -23.2 ps    8 | cells 101348 SLVT 3223
    ECO after hold repair 2    setup    10.0 ps       0.0 ps    0 | hold    12.0 ps      0.0 ps    0 | cells 102035 SLVT 3223
    ECO cells: 689 added, 3 resized, 4 threshold swaps, 0 removed

The ECO's routing met DRT-1231 twice, on pins whose nets the ECO had not changed, and each time the next attempt
routed the named pin's net again (``build/flow/results/asap7/rpe/eco/eco_access_pins.txt``)::

    attempt 1  u_intake.u_records.entries[7][37]/SE   after about 15 minutes
    attempt 2  u_intake.stage_wdata[176]/D            after about 40 minutes
    attempt 3  0 violations

The three attempts took 5,211 s together, and the ECO's GDS 343 s. Then::

    SIGNOFF PASS rpe: 30 passed; not applicable: antenna, rebuilt, levels, record
    floorplan-check  PASS    resetsim  PASS    mbistsim  PASS    scansim  PASS    targets  PASS

Sign-off took 29 min 34 s with the own scripts beside it, and ``make targets`` about 8 min after it. Its gatesim
check passes the twelve bench runs with the new cases on the synthesized and the signed netlists, from three random
starts and all ones (24 of 24). The 22 figures went to ``runs/signoff.csv``, committed from this run. The second start
took 3 h 53 min of wall time from detailed routing to the end of ``make targets``; the stages from the empty build
folder to the signed GDS add up to 14,988 s (4 h 10 min), with the gate's own check between the two starts. The
picture ``runs/r25_routed.png`` is ``make layout-image`` of the signed GDS.

``make targets`` on the signed layout::

    pass SS clk insertion 330.3 ps at u_lookup.u_desc3.u_ram/clk, skew 78.0 ps (earliest 252.4 ps at u_lookup.c_desc[93])
    pass TT 280.5 / 76.1 ps, pass FF 257.5 / 77.4 ps (registers alone SS 325.5 / 73.2, TT 276.5 / 72.1, FF 254.3 / 74.2)
    pass SLVT 3223 of 102035 standard cells, 3.16%, limit 28%
    pass MBIST load 109.428 mW against the workload's 106.560 mW; sign-off's 1.98% drop at the workload is 2.54% at 1.25
         times the larger load, limit 3%

.. list-table:: r25 against r24, sign-off and ``make targets``
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r24 (release 1.2)
     - r25
   * - setup at SS (func, capture, mbist)
     - +18.4 ps (``u_lookup.f_end_le_low[4]`` to ``u_lookup.u_job_queue.out_data[650]``)
     - +7.3 ps (``u_lookup.c_state[35]`` to ``u_lookup.u_job_queue.entries[0][248]``)
   * - worst output at SS
     - +25.5 ps (``axi_wdata[93]``)
     - +26.4 ps (``axi_wdata[111]``)
   * - hold at SS, TT, FF
     - +29.1, +17.5, +7.8 ps
     - +25.9, +15.8, +9.2 ps
   * - clock insertion / skew at SS, TT, FF
     - 319.6 / 71.3, 269.6 / 69.9, 245.8 / 71.8 ps
     - 330.3 / 78.0, 280.5 / 76.1, 257.5 / 77.4 ps
   * - clock slew at TT
     - 48.5 ps
     - 49.9 ps
   * - IR drop at the workload, VDD / VSS
     - 1.90% / 1.57% (2.44% at 1.25 times the MBIST load)
     - 1.98% / 1.64% (2.54% at 1.25 times the MBIST load of 109.4 mW)
   * - standard cells routed, SLVT
     - 101,562, 2,228 (2.19%)
     - 102,035, 3,223 (3.16%)
   * - cells after synthesis (sign-off's size check)
     - 96,717
     - 96,274
   * - signal wire
     - 808,731 um
     - 820,450 um
   * - scan chains, chain wiring
     - 1,061 and 1,062 flops, 2.50% (enable tree 2.94%)
     - 1,061 and 1,062 flops, 2.51% (enable tree 2.92%)
   * - MBIST cycles in the bench, in the six netlist runs
     - 20,637, 20,651 to 20,666
     - 20,637, 20,651 to 20,666
   * - mutants, coverage
     - 28 of 30 and 19 of 20; lines 99.6%, branches 99.4%
     - 28 of 30 and 19 of 20; lines 99.6% (2,432 of 2,442), branches 99.4% (1,045 of 1,051)

The setup margin is 11.1 ps smaller than r24's, because the routed layout missed setup by 1.9 ps before the ECO (r24
met it by 14.3 ps) and the ECO's sizing closed it to +10.0 ps on its own extraction. Skew is 6.7 ps larger at SS,
within the 80 ps target: the ECO's skew step holds the spread at FF to 78 ps, and descriptor macro 3's pin stays the
latest sink, 4.8 ps after the latest register at SS.

Release run and hand-off views
------------------------------

``signoff run signoff/rpe.toml -D variant=eco -D frozen_start=base/6_final.odb --release -j 8`` on r25's build, with an
``--out`` of its own (``build/signoff/release``), and ``make handoff ROUTE_GATE=`` were started after sign-off. The
release run had passed its checks up to ``ir`` (31 min in) and had not ended when this record was committed, so
release 1.3 has no release run yet.

``make handoff`` (12 min 40 s) wrote every view from the ``eco`` layout, and ``make handoff-check`` passed FILES, LEF
and TIMING (flat and view at SS, TT and FF) but failed SDC in all four modes::

    FAIL func differs from the constraints that sign-off read (build/signoff/rpe/timing/func/SS/effective.sdc) (12 lines)
      hand-off: set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
      sign-off: set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]

The twelve lines are the macros' early and late derates, the same six lines in another order: sign-off wrote its
effective constraints with the three macro types in another order than on r24, and the check compares the two files
line by line. The SDC views were not otherwise judged, and the check was not changed in this release.

Still open
----------

- The clock's gate stopped the build at the global-route estimate, so ``make signoff`` and ``make handoff`` of this
  release need ``ROUTE_GATE=``. The 10 ps by which descriptor macro 3's pin is later than in r24 come from the tree above
  its M6 feed and were not traced.
- 102,035 routed standard cells against the 100,165 that release 1.1 aimed at (689 of them the ECO's hold buffers).
- The ECO still routes on the whole routed block, and took three attempts (5,211 s).
- The stages to the signed GDS add up to 4 h 10 min from an empty build folder, and sign-off with the own scripts and
  targets to about 37 min more, against the 3 h aimed at.
- The fail bits across ``hresetn`` are checked at one ``rst_n`` offset (the third ``hclk`` edge) only, since the run's
  injected fault lasts through one MBIST run. The power-up condition for STATUS and MBIST_STATUS is read from the RTL,
  not simulated.
- No release run of r25 has ended, and ``make handoff-check`` fails on the order of the macro derate lines (above).
  The integration notes' pin map and hand-off view readings are still r24's (r25's LEF equals r24's byte for byte).
- With ``LOOKUP_COMPARATORS`` = 8 five bench runs fail on the bench's lookup capture check, which assumes two compare
  passes. No scoreboard check fails there.
