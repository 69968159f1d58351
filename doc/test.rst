Scan and TAP
============

``rpe`` is tested through 16 scan chains, which hold every flop of ``clk`` and ``hclk``, and through a TAP that starts
memory BIST and reads its result. The TAP's flops run on ``tck`` and most of them reset asynchronously from ``trst_n``,
and the reset synchronizer's flops reset asynchronously from ``rst_n``. ASAP7 has no scan flop with an asynchronous reset,
so these 78 flops stay off the chains (64 in the TAP and 14 in the reset synchronizer).


Scan
----

Synthesis maps every flop without an asynchronous reset to ``DFFHQN``. After the floorplan, each one of ``clk`` and
``hclk`` is replaced by ``SDFH`` of the same size and Vt, with SE on ``scan_en``. ``SDFH`` has only an inverted output
(QN), so every stage of a chain inverts the data. The shift and capture modes, with their clocks and the values of
``scan_en`` and ``test_mode``, are those of the design plan, section Clocks, resets and modes.

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - port
     - width
     - use
   * - ``scan_in``
     - 16
     - bit i feeds SI of the first flop of chain i
   * - ``scan_out``
     - 16
     - bit i is QN of the last flop of chain i
   * - ``scan_en``
     - 1
     - 1 selects SI in every scan flop (shift), 0 selects D (capture and functional use)
   * - ``test_mode``
     - 1
     - 1 makes every core reset copy follow ``rst_n``, so that the tester and not the off-chain synchronizer controls
       the ``clk`` reset

``hclk`` flops reset synchronously from ``hresetn`` in every mode. A synchronous reset acts only through D, so neither
reset disturbs a shift.

Stitching by location
~~~~~~~~~~~~~~~~~~~~~

The chains are stitched by ``flow/scan_stitch.tcl`` at the end of global placement, from the cells' locations:

- The scan flops are sorted by x and cut into 16 north-south strips with equal counts, so chain lengths differ by at
  most one flop. Strip i, counted from the west, becomes chain i.
- Within a strip the ``hclk`` flops come first and the ``clk`` flops follow. A chain therefore changes clock at most once,
  from ``hclk`` to ``clk``. The ``hclk`` flops sit with the AHB-Lite slave near the south edge, so only the strips over it
  change clock.
- Each clock's flops are walked north through the west half of the strip and back south through the east half, in bands
  of about equal area with alternating direction. The path is then shortened by reversing a stretch or moving one flop
  within 40 positions. Both ends of a chain lie near the south edge, where the scan pins are.
- A chain must not end on a synchronizer stage (``rpe_sync``), because a first stage may be metastable and must feed only
  its second stage. Both stages are kept from ``scan_out``. Where the order ends on one, the nearest other flop of the
  same clock is moved to the end.
- The tie cells that held ``scan_out`` and every SI low are removed.

Lockup latches
~~~~~~~~~~~~~~

Where a chain changes clock, a ``DLLx1_ASAP7_75t_R`` sits between the last ``hclk`` flop and the first ``clk`` flop. It is
transparent while its clock is low and takes its clock from the launching flop's clock net, and it is placed beside that
flop. The bit launched on the rising edge of ``hclk`` thus passes only after the falling edge, so the ``clk`` flop captures
it on its next rising edge with half a shift period of margin against skew between the two trees. A lockup latch adds no
shift cycle and no inversion, so it is not counted in a chain's length.

Tester conditions and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift and capture constraints rest on three conditions that every pattern must keep:

- ``rst_n`` is held high through every shift and every at-speed capture, as is usual for at-speed patterns. Under
  ``test_mode`` the pin reaches every ``clk`` flop and the ready and valid outputs through the synchronizer's bypass, so
  both modes hold it at 1 by case analysis. A pattern that pulls ``rst_n`` low is not timed in any mode, and must change
  it only while the clocks are stopped.
- ``clk`` and ``hclk`` are pulsed at one period (10 ns) and phase in shift. Every SI path is timed for setup and hold,
  including the paths through the lockup latches from ``hclk`` to ``clk``.
- ``scan_en`` deselects D throughout a shift. The functional crossings between ``clk`` and ``hclk`` end only on D pins, so
  in shift they keep the one-period bound of the functional modes and get no hold check. The ``clk`` tree reaches its
  flops later than the ``hclk`` tree, and those D pins would otherwise fail hold although they capture nothing.

In capture the crossings between ``clk`` and ``hclk`` are constrained as in functional use.

Results
~~~~~~~

The chains of the signed layout, r18, were stitched at global placement in r13, and the ECOs of r17 and r18 keep their
order. The figures below are from ``make targets``, the floorplan check and ``make scansim`` in r18's ``make signoff``,
except the last row, which the stitching script printed in r13.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - item
     - value
   * - scan flops
     - 16,771 (16,537 ``clk``, 234 ``hclk``)
   * - chain lengths
     - 1,049 flops on chains 0 to 2 and 1,048 on the others, 0.1% apart (limit 1%)
   * - chains that change clock
     - 6 (chains 6 to 11), each from ``hclk`` to ``clk`` through one lockup latch
   * - scan wiring, routed
     - 19,511 um of 781,688 um routed signal wire, 2.50% (limit 4%)
   * - scan enable tree, routed
     - 22,621 um, 2.89% of routed signal wire, reported apart and not counted as scan wiring
   * - shift simulation
     - passes, 1,114 shift cycles through every chain
   * - scan connections at stitching (r13, placed database)
     - 25,403 um Manhattan, 4.0% of the 641,117 um half-perimeter length of all signal nets

A pattern loads in 1,049 shift cycles, the length of the longest chain, which is 10.49 us at the 10 ns shift clock.

The scan wiring is measured on the routed database. A net counts whole when every load is a chain pin (SI, a lockup
latch input or ``scan_out``), directly or through buffers and inverters that serve only the chain, which holds for 1,501
nets in r18. A functional net that also feeds a chain pin counts only the routing pruned back from its scan loads (16,767
nets), and stubs that end at no pin are counted with it, so the figure is an upper bound. Clock and supply nets are left
out of the total. The figure at stitching is the Manhattan distance between placed chain elements and ports, taken
before any routing, and the limit is not judged on it.

The floorplan check traces every chain from ``scan_in`` to ``scan_out``, on the placed database in CI and on the signed
layout in ``make signoff``, and ``make targets`` runs the same chain items on the final database. They fail unless there
are 16 chains, every scan flop is on exactly one, lengths differ by at most 1%, each chain changes clock at most once and
through a lockup latch clocked by the launching flop's clock, no flop of the TAP or the reset synchronizer is on a chain,
and no chain ends on a synchronizer stage.

``make scansim`` traces the chains through the netlist and compares them with the chain definition. It then simulates the
netlist in Icarus with ``scan_en`` and ``test_mode`` at 1 and ``clk`` and ``hclk`` at 10 ns, drives a random bit into
every chain each cycle, and checks each ``scan_out`` against the bit sent one chain length earlier, with the chain's
inversion, for the longest chain plus 64 cycles.


Chain definition
----------------

The flow writes the chain definition to ``rpe_scan_chains.txt`` in its results folder
(``build/flow/results/asap7/rpe/base`` for ``make``) each time it places the design. The file is generated and never
committed. Later stages may buffer scan connections and resize cells, which keeps the order and the flops' names, so the
definition also holds for the final netlist.

Lines that begin with ``#`` are comments. The header gives ``chains``, ``scan_flops`` and ``lockup_latches`` with their
counts. Each chain follows as a block:

.. code-block:: text

   chain 6 scan_in[6] scan_out[6] length 1048 inverting 0 change hclk>clk scan_lockup_6
   1 hclk flop u_regs.arg1\[28\]$_SDFFE_PN0P_
   ...
   34 hclk flop u_regs.arg0\[29\]$_SDFFE_PN0P_
   - hclk lockup scan_lockup_6
   35 clk flop u_write.u_jobs.entries\[1\]\[8\]$_DFFE_PP_
   ...
   end 6

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - field
     - meaning
   * - ``chain``
     - chain number, its scan input and scan output port
   * - ``length``
     - scan flops on the chain, which is also its shift cycles
   * - ``inverting``
     - 1 when a bit reaches ``scan_out`` inverted (an odd length)
   * - ``change``
     - ``none``, or the clock change and the lockup latch that bridges it
   * - cell line
     - position from ``scan_in`` (or ``-`` for a lockup latch), clock, kind and instance name as in the netlist

A bit applied at ``scan_in`` is inverted once by every flop it passes. The flop at position p holds it inverted p - 1
times, and ``scan_out`` shows it inverted ``length`` times.


TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary scan. ``trst_n`` resets it asynchronously
to Test-Logic-Reset, where IDCODE is selected. Capture-IR loads 01 into the two low bits, and the two high bits are not
specified. Data registers shift from bit 0, and ``tdo`` changes on the falling edge of ``tck``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - code
     - instruction
     - DR bits
     - data register
   * - 0001
     - IDCODE
     - 32
     - 0x15250001 (version 1, part 0x5250, manufacturer 0 until integration sets it)
   * - 1000
     - MBIST_CTRL
     - 1
     - Update-DR with 1 requests an MBIST run. A request made while the previous one is still being acknowledged has no
       effect. The captured value is not specified.
   * - 1001
     - MBIST_STAT
     - 15
     - captured at Capture-DR: bit 0 busy, bit 1 done, bit 2 any fail, bits 14:3 fail[11:0]
   * - 1111
     - BYPASS
     - 1
     - captures 0. Every other code also selects BYPASS.

The fail bits are valid only while done reads 1. Which macro each fail bit stands for is given in the interface
specification, section MBIST, which also states how a run behaves when it is started from both the TAP and AHB-Lite.


Bench tests of status, edge reports and resets
----------------------------------------------

The self-checking testbench (``tb/rpe_tb.sv``) runs the case files that ``model/gen_cases.py`` writes to ``tests/cases``
(``make cases``), one run per file as ``make bench`` lists them. Besides the scoreboard that every run keeps, the runs
below hold directed tests of MBIST status through AHB-Lite and the TAP, of results and status across ``rst_n`` alone,
and of edge reports under a held completion port.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - run
     - test
     - stimulus and check
   * - ``test=reorder``
     - edge reports with the merge buffer full
     - Connections 160 to 171 each have one 40,000-byte buffer at their edge, and connection 0 is closed. A round sends 40
       in-order segments of 1 to 300 bytes, each to a random connection, with ``cpl_ready`` low. After 50 to 800 cycles
       ``cpl_ready`` is high in 30% of cycles for 50 to 400 cycles and then always. At the end of each of 16 rounds the
       block is idle, and the last EDGE report of every connection must equal its edge. An EDGE report of a closed
       connection, or one that does not pass the connection's last report, fails at once.
   * - ``test=sequence``
     - retransmission over a held range
     - Connection 54 is opened at 0x21581800 with two 36,000-byte buffers from the edge, and the range 1000+1000 is placed
       and left idle. With every write response held, the bytes from the edge are sent again at full rate (1,000 bytes,
       then 9,000-byte segments up to 72,000), and after 3,000 cycles the responses are given 2 to 6 cycles apart. No
       EDGE report may pass the answered bytes, the last report must be the edge plus 72,000, and both buffers must
       complete as DONE with their bytes.
   * - ``test=mbist``
     - MBIST status in every ``hclk`` cycle
     - A run is started from AHB-Lite, and MBIST_STATUS is read in every ``hclk`` cycle from the start write until 32
       reads after done, while MBIST_STAT is captured through the TAP over and over. Every read must be 0x00000001 until
       it shows done alone. A capture may show the previous run's done until it shows busy, and never busy and done
       together or neither.
   * - ``test=mbist``
     - STATUS during a held drain
     - Connection 5 has two 3,000-byte buffers, and their 6,000 bytes are written with every response held when a run is
       started from AHB-Lite. STATUS is read every 1,000 cycles for 30,000 cycles and must read 0x00000004 (MBIST busy,
       core not ready), and MBIST_STATUS must then read 0x00000001. The responses are given, both buffers must complete in
       the drain, and the run must end within 25,000 cycles of that release.
   * - ``test=mbist_traffic``
     - MBIST fail bits across ``hresetn``
     - After the run that finds the stuck cell in descriptor macro 3, ``hresetn`` alone is pulsed 24 times for 1 to 12
       ``hclk`` cycles. Five reads of MBIST_STATUS or STATUS follow each pulse back to back, the first with its address
       phase in the first cycle after ``hresetn`` rises. Every read of MBIST_STATUS must give 0x01000006 (done with fail
       bit 8) and every read of STATUS 0x00000009.
   * - ``test=mbist_traffic``
     - MBIST status across ``rst_n`` and ``hresetn``
     - Later in the same run, ``rst_n`` is asserted midway between two rising edges of ``hclk`` while MBIST_STATUS is
       read in every ``hclk`` cycle, and MBIST_STAT is captured 4 to 6 ns later. ``hresetn`` is low at the third rising
       edge of ``hclk`` after the pin falls, with no transfer offered, and the reads go on from the first cycle after it
       rises. A read or the capture that shows done must show fail bit 8 (0x01000006 and 0x0806), and the last read,
       about 100 ns after the pin falls, must show done 0. At the end of the run this is repeated with ``hresetn`` low
       at edge 1, after the R9 run, which ends without a fail bit because the fault lasts 28,000 ``clk`` cycles. Edge 3
       is the one that checks a fail bit: at edges 2 and 3 the synchronized done has already fallen while the first read
       after ``hresetn`` can still show done, and edges 2 and 4 to 7 are not run.
   * - ``test=resets``
     - command result across ``rst_n``
     - READ_COUNTER of index 16 is written, and ``rst_n`` alone is asserted 4 to 19 cycles after the CMD write and
       released 1 to 8 cycles later, once for each delay. Busy reading 0 before the clear walk ends shows a command that
       finished before the reset, and busy reading 1 until then one carried out after the walk. The sweep must give both,
       and every command must end with fail 1 and RESULT0 = 0.
   * - ``test=resets``
     - MBIST status across ``hresetn``
     - Connection 12 has one 3,000-byte buffer at its edge, and its bytes are written with every response held before a
       run is started from AHB-Lite. ``hresetn`` alone is pulsed 24 times at each of four points: before the run, 2,000
       cycles into the held drain, 1,000 cycles into the March after the responses are given and the buffer completes,
       and after the run and its clear walk. A pulse lasts 1 to 12 ``hclk`` cycles, and five reads of MBIST_STATUS or
       STATUS follow back to back, the first with its address phase in the first cycle after ``hresetn`` rises. Every
       read must show the state at that point (0x00000000 and 0x00000001 before the run, 0x00000001 and 0x00000004
       during it, done with the run's fail bits and 0x00000009 after it). At each point ``trst_n`` alone is pulsed too,
       and the first Capture-DR of MBIST_STAT, reached by the shortest path, must show the same busy, done and fail bits.
