r19: one make signoff from a clean checkout
===========================================

r19 is one ``make signoff FLOW_CORES=8 SIGNOFF_ARGS="-j 12"`` in a fresh clone of 430675f with an empty build folder and
no ``ECO_SPEF`` or ``ECO_HOLD_SPEF``: every stage to GDS, the timing ECO and the hold round on their own extractions
(``flow/eco_extract.tcl`` in a session of its own), the ``signoff`` command without ``--record`` and the project's own
scripts. While the timing ECO routed, the clone was fast-forwarded to 5602baf, whose changes since 430675f (bump points and
faults in the sign-off configuration, bench, hand-off scripts, docs) touch no file that a flow stage reads: every stage's
input hash computed at 5602baf equals the one that 430675f's files gave, so the ECO stages, the sign-off and the own scripts
ran with 5602baf's files.

It is the first layout built in one run along the path that a clean checkout takes. Up to r18 the ECO rounds were handed
the SPEF files of an earlier sign-off run.

Stages
------

Wall times are those that ``make`` printed for each stage. Peak memory is the largest of the stage's OpenROAD and Yosys
steps from their logs, and for the ECO stages, whose logs give none, the machine's used memory sampled every 30 s (the
timing ECO's repair overlapped a CI run).

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - synth
     - 3 min 20 s
     - 0.9 GB
   * - floorplan
     - 3 min 11 s
     - 1.2 GB
   * - global-place
     - 10 min 53 s
     - 1.6 GB
   * - place (resizing, detailed placement)
     - 9 min 54 s
     - 1.7 GB
   * - cts
     - 8 min 19 s
     - 2.3 GB
   * - global-route
     - 31 min 34 s
     - 3.5 GB
   * - route (detailed routing 1 h 23 min 11 s)
     - 1 h 23 min 37 s
     - 38.7 GB
   * - finish (fill, report, GDS)
     - 10 min 48 s
     - 4.1 GB
   * - eco-repair (extraction, clock edits, repair)
     - 8 min 58 s
     - 10.7 GB (machine, with CI)
   * - eco-route
     - 47 min 37 s
     - 38.6 GB (machine)
   * - eco (report, GDS)
     - 8 min 11 s
     - 4.1 GB
   * - eco-hold-repair (extraction, hold repair)
     - 4 min 13 s
     - 5.3 GB (machine)
   * - eco-hold-route
     - 41 min 22 s
     - 39.0 GB (machine)
   * - eco-hold (report, GDS)
     - 7 min 54 s
     - 4.1 GB
   * - sign-off (``signoff run``, ``-j 12``)
     - 29 min 8 s
     - 30.1 GB (machine, with ``make handoff``)
   * - own scripts (floorplan check, targets, resetsim, mbistsim, scansim)
     - 12 min 16 s
     - 24.1 GB (machine, with the release run)

The whole ``make signoff`` ran from 23:55 to 05:17 (5 h 21 min) and exited 0. The base flow took 2 h 41 min 36 s (r13: 2 h 27 min, on a machine without other work), the timing ECO 1 h 4 min 46 s and
the hold round 53 min 29 s: 4 h 39 min 51 s to the signed GDS. Detailed routing ran 0 violations at the end of each of the
three routings (base 32,895 after the first pass; ECO 1,991, 142, 97, 0; hold round 298, 28, 16, 0), as in r13, r17 and
r18.

The base stages reproduce r13 exactly: every stage's input hash equals r13's, and the final netlist of ``make finish`` is
byte for byte r13's (the GDS differs in its header date). The timing ECO's own extraction equals r13's sign-off SPEF in every
line but the date, so the ECO repaired as r17 did::

    ECO before                 setup   -12.2 ps     -66.9 ps   11 | hold   -30.5 ps  -3059.4 ps  440 | slew  55 cap   0 | cells 98883 SLVT 1485
    ECO after hold repair 2    setup    10.5 ps       0.0 ps    0 | hold    10.0 ps      0.0 ps    0 | slew   0 cap   0 | cells 100044 SLVT 1486
    ECO cells: 1181 added, 2 resized, 6 threshold swaps, 1 removed

The hold round read r19's own extraction of the ECO's layout::

    ECO before                 setup    12.0 ps       0.0 ps    0 | hold    -9.3 ps    -34.3 ps   12 | slew   0 cap   0 | cells 100044 SLVT 1486
    ECO after hold repair      setup    11.7 ps       0.0 ps    0 | hold     5.0 ps      0.0 ps    0 | slew   0 cap   0 | cells 100165 SLVT 1486
    ECO cells: 121 added, 0 resized, 0 threshold swaps, 0 removed

Its extraction equals r17's sign-off SPEF in every line but the date. The timing ECO's and the hold round's final netlists
and SPEF files equal r17's and r18's (the SPEF but for the date), so r19's layout is r18's, now reached in one run without
handing over SPEF files.

Sign-off
--------

``signoff run`` (``-j 12``, without ``--record``) took 29 min 8 s::

    SIGNOFF PASS rpe: 30 passed; not applicable: lock, antenna, rebuilt, levels

Lock is not applicable in the clone, which has no lock folder beside it; ``signoff run --only lock`` in the project's
checkout passes (2 of 2). The record check held the run to r18's ``runs/signoff.csv`` (24 of 24). The faults check caught
6 of 6 faults; the four netlist-simulation faults are planted only at a release.

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - setup, func, capture and mbist (ps)
     - +4.7 (``seg_len[5]`` to ``u_intake.s0_keep``)
     - +122.6
     - +174.6
   * - setup, shift (ps)
     - +589.6
     - +699.3
     - +759.0
   * - hold, func, capture and shift (ps)
     - +26.0
     - +15.8
     - +4.8
   * - hold, mbist (ps)
     - +26.0
     - +15.8
     - +6.8
   * - ``clk`` insertion / skew, all sinks (ps, ``make targets``)
     - 340.7 / 71.4
     - 290.7 / 72.2
     - 267.3 / 74.4
   * - ``clk`` insertion / skew, registers alone (ps)
     - 338.3 / 69.1
     - 284.9 / 66.3
     - 258.5 / 65.6

TNS is 0 in every mode and corner. Clock slew is 57.7 ps at TT (limit 60), and no pin breaks a slew, capacitance or fanout
limit. The other figures:

- IR at SS on the workload (105.4 mW), fed at the 50 um bump array (12 bumps a supply): VDD 1.86% (11.7 mV, at the clock
  buffer of descriptor macro 1 on the top row), VSS 1.65% (10.4 mV); ``make targets`` carries it to 2.38% at 1.25 times the
  MBIST load of 108.0 mW, against 3%.
- DRC and LVS: 0 router violations; sign-off's routing check finds no marker, open or short; the deck passes on the 135 of
  672 windows that sign-off checks; LVS passes.
- Chains: 16 of 1,048 to 1,049 flops, 6 lockup latches, at most one clock change each; chain wiring 2.50% of routed signal
  wire (the scan enable tree, reported apart, 2.89%).
- ``make scansim`` passes (16,771 scan flops, definition compared), ``make resetsim`` passes (ports open 2,055 cycles after
  ``rst_n``), and ``make mbistsim`` passes its six runs with 20,651 to 20,666 cycles against 25,000, each injected macro
  fault read as its own fail bit through AHB-Lite and the TAP.
- Function: bench 17 of 17, coverage (lines 99.6%, branches 99.5%), mutants 96.7% and 95.0% of control (survivors 10 and
  90), gatesim 24 of 24, equiv, rtl.

``make handoff`` at 5602baf then found all fourteen stages' inputs unchanged, wrote every view and passed
``make handoff-check`` (674 s): netlist and GDS byte for byte the signed ones, SPEF equal to sign-off's but for the date,
the abstract's 969 pins on their edges and layers, each mode's SDC equal line for line to what sign-off timed at SS, and the
timing models within 3 ps of flat timing on the sample ports at each corner.


Release run
-----------

``signoff run signoff/rpe.toml -D variant=eco_hold --release -j 12 --out build/signoff/release`` on r19's build at 5602baf,
started once ``make signoff``'s own sign-off had ended and run beside its own scripts, with the lock folder reachable from
the clone, took 40 min 39 s::

    SIGNOFF PASS rpe: 31 passed; not applicable: antenna, rebuilt, levels

It planted all ten faults, the four netlist-simulation faults among them.

Before and after
----------------

Sign-off's report of r19 against r18's, figure by figure:

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - r19
   * - setup, hold (every mode and corner), clocks, electrical, power, size, wire length, cells
     - as above
     - equal
   * - IR drop, VDD (the bump points changed)
     - 1.29% (24 bumps a supply, 25 um apart along a row)
     - 1.86% (12 bumps a supply at the 50 um pitch)
   * - the same at 1.25 times the MBIST load
     - 1.66%
     - 2.38%
   * - bench wall time in sign-off
     - 18.1 s
     - 21.2 s
   * - faults
     - none listed
     - 6 of 6 (4 more at a release)
   * - lock
     - pass (project checkout)
     - not applicable in the clone; pass in the project checkout

What was not checked
--------------------

- The clone was fast-forwarded during the run, so r19 is not one checkout from start to end; the stage hashes show that no
  input of a flow stage changed.
- Wall times and memory of the ECO stages are read from samples of the whole machine, which ran other jobs (CI during the
  timing ECO's repair, the project's own checks during its routing).
- The netlist simulations were built and run once by the same make targets while the sign-off ran, so the own-scripts
  phase of ``make signoff`` reused their builds; its runs are the ones reported.
- The DRC deck's 119,260 markers of 19 stock rules are counted, not judged, as in r18.
- ``flow/pdn.tcl`` still describes the earlier, denser bump points in a comment; the M9 straps it draws are the ones the
  staggered array uses.
