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

Measured on the globally placed database of commit f5498cd, stitched by the script:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - scan flops
     - 15,067 (14,833 ``clk``, 234 ``hclk``)
   * - chain lengths
     - 941 and 942 flops
   * - chains that change clock
     - 6 (chains 5 to 10), each with one lockup latch
   * - scan connections, Manhattan
     - 23,445 um
   * - share of all signal nets' half-perimeter length
     - 3.9% (of 606,879 um)
   * - run time
     - 37 s

A pattern loads in 942 shift cycles, 9.42 us at 10 ns. The specification's limit for scan wiring (4%) is against routed
signal wire, which is longer than the half-perimeter length of multi-pin nets, so the routed share will be lower. It has
not yet been measured on a routed database.

The floorplan check traces every chain from ``scan_in`` to ``scan_out`` on the placed database. It fails unless there are
16 chains, every scan flop is on exactly one, lengths differ by at most 1%, each chain changes clock at most once and
through a lockup latch clocked by the launching flop's clock, no flop of the TAP or the reset synchronizer is on a chain,
and no chain ends on a synchronizer stage.


Chain definition
----------------

The flow writes the chain definition to ``rpe_scan_chains.txt`` in its results folder
(``build/flow/results/asap7/rpe/base`` for ``make``) each time it places the design. The file is generated and never
committed. Later stages may buffer scan connections and resize cells, which keeps the order and the flops' names, so the
definition also holds for the final netlist.

Lines that begin with ``#`` are comments. The header gives ``chains``, ``scan_flops`` and ``lockup_latches`` with their
counts. Each chain follows as a block:

.. code-block:: text

   chain 5 scan_in[5] scan_out[5] length 942 inverting 0 change hclk>clk scan_lockup_5
   1 hclk flop u_regs.cmd_held\[70\]$_DFFE_PP_
   ...
   - hclk lockup scan_lockup_5
   ...
   end 5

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
