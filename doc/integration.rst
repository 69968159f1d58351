Receive placement engine integration notes
==========================================

``rpe`` takes received TCP segments from the parser on an AXI4-Stream port, writes their payload straight into buffers
that the application has posted in host memory with 256-bit AXI4 writes, and returns the buffers in stream order on a
completion port. The chip has two instances, one for each 200G port, each beside its port's MAC with its AXI4 master going
to the DMA fabric. Each instance is one flat hard block in ASAP7 with twelve SRAM macros, scan, memory BIST and a TAP of
its own. ``clk`` runs at 1.0625 GHz, ``hclk`` at 500 MHz and ``tck`` at 50 MHz, and the three are asynchronous to each
other.

The block is signed off on run r25 (release 1.3). Its RTL differs from release 1.2 only in ``rpe_regs``, where the MBIST
status filter, the busy and done views and the fail bits no longer reset on ``hresetn``. r25 was built by ``make signoff``
in a fresh clone from an empty build folder, in two starts. The clock's gate on the global-route estimate stopped the
first. The second ran with ``ROUTE_GATE=`` from detailed routing on and kept the earlier stages. It gives SIGNOFF PASS
and the project's own scripts pass. The signed layout is the one timing ECO round on the routed block of the flow closure
(flow variant ``eco``). Measured figures below name their run. The pin map and the readings of the hand-off views are
still those of r24's views. Release 1.2 (run r24, commit 139a39e) is the layout of the RTL before this change, and is
described by these notes as of commit 139a39e. Release 1.1 (run r23, commit a6a64e2) is the layout of the RTL before the
five functional repairs of release 1.2, and is described by these notes as of commit 0176bd8. Release 1.0 (run r19, variant ``eco_hold``) is described by these notes as of its commit, 5602baf.

The behaviour at the ports and registers is specified in the interface specification, and the design plan derives the
sizes and budgets used here.


Outline and pins
----------------

The outline is a 3:2 rectangle, long side east-west, fixed at RTL freeze from 54% starting utilization. Coordinates are in
um from the southwest corner of the die, as in the abstract.

====  ===============  ==========
item  size (um)        area (um²)
====  ===============  ==========
die   311.04 × 207.36  64,497.3
core  304.56 × 203.04  61,837.9
====  ===============  ==========

The core lies 3.24 um in from the east and west edges and 2.16 um from the north and south edges.

Signals are routed on M2 to M7 and the supply grid reaches M9. Each group of pins sits on the stretch of edge that faces
its unit, between macro edges that ``flow/pins.tcl`` reads from the placed database, and alternates between the two layers
of its edge in bit order. Pins are 0.2 um deep, 24 nm wide on M4 and M5 and 32 nm wide on M6 and M7.

.. table:: Pin map of r24's abstract

   =====  ====================  ===============  ====  ===============================================================
   edge   stretch (um)          layers (pins)    pins  ports
   =====  ====================  ===============  ====  ===============================================================
   west   y 2.32 to 205.07      M4 165, M6 164   329   ``seg_*``
   east   y 2.26 to 205.07      M6 325, M4 30    355   ``axi_*``
   north  x 99.52 to 211.50     M5 38, M7 37     75    ``post_*``, over the lookup macros
   north  x 216.97 to 276.30    M5 39, M7 38     77    ``cpl_*``, over the range table and translation
   south  x 5.87 and 13.58      M5 1, M7 1       2     ``clk``, ``rst_n``
   south  x 66.40 to 112.14     M5 17, M7 17     34    ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
   south  x 113.39 to 216.02    M5 46, M7 46     92    ``hclk``, ``hresetn``, ``ahb_*``
   south  x 220.38 to 250.57    M5 3, M7 2       5     ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
   =====  ====================  ===============  ====  ===============================================================

The block has 969 signal pins. On the east edge the translation macros stand against the core edge up to y = 168.76 um
and obstruct M4, so the AXI4 pins below y = 170.76 um are all on M6 and only the 30 pins above alternate with M4.

The block was signed off as drawn (R0). A mirror about the north-south axis swaps which M9 columns are VDD and VSS and
moves the clock entry to the southeast corner. A mirror about the east-west axis swaps which bump rows carry VDD and VSS
and moves the clock, test and AHB-Lite pins to the north edge. Either way the bump sites of the Power section move with
the block, so a mirrored instance needs its own bump map, and its clock spine must be checked again.


Clocks
------

The core clock enters at the southwest corner, where the chip's clock spine ends beside the MAC. Inside the block a trunk
of two SLVT ``BUFx24`` runs on M6 and M7 from a buffer at the pin to the centre of the core, and a balanced tree grows from
its end. The twelve SRAM clock pins hang on the register tree. ``hclk`` and ``tck`` have short trees that start at their
pins.

Insertion delay is the late arrival of the rising edge at a sink, counted from the edge at the pin with the pin driven by
a ``BUFx4_ASAP7_75t_R``, with the 5% late derate, on sign-off's parasitics of each corner (``make targets``). Skew is the
spread of those arrivals over the 16,778 sinks of ``clk``. The latest sink at all three corners is the clock pin of
descriptor macro 3 (``u_lookup.u_desc3.u_ram/clk``). It arrives 4.8 ps after the latest register at SS, 4.0 ps at TT
and 3.2 ps at FF, so the table also gives the registers alone. The specification's limits are 350 ps of insertion and
80 ps of skew at each corner.

.. table:: Clock arrival, run r25 (ps)

   =================================================================  ===========  ===========  ===========
   figure                                                             SS           TT           FF
   =================================================================  ===========  ===========  ===========
   ``clk`` insertion, latest sink                                     330.3        280.5        257.5
   ``clk`` skew                                                       78.0         76.1         77.4
   ``clk`` insertion and skew, registers alone                        325.5, 73.2  276.5, 72.1  254.3, 74.2
   ``clk`` earliest sink                                              252.4        204.4        180.1
   ``clk`` mean arrival at the registers (sign-off)                   254.8        208.7        185.6
   ``clk`` port registers, largest distance from the mean (limit 47)  40.7         42.0         44.4
   ``hclk`` insertion and skew                                        118.2, 10.1  90.4, 9.6    76.7, 9.7
   ``hclk`` mean arrival at the registers (sign-off)                  104.1        78.6         65.9
   ``tck`` mean arrival at the registers (sign-off)                   84.9         62.3         51.0
   =================================================================  ===========  ===========  ===========

The port budgets count from the mean arrival at the block's registers, which sign-off takes midway between the early and
late latency. To balance with the MAC and the DMA fabric, the chip's tree must bring the edge to the block's ``clk`` pin
earlier than to their port registers by that mean arrival, at each corner. The same holds for ``hclk`` against the
AHB-Lite master.


Port budgets
------------

The outside delays below are the chip's share of each path, counted from the mean clock arrival at the block's registers.
Each group's budget covers both directions. Inputs were driven by a ``BUFx4_ASAP7_75t_R`` and outputs loaded with
5 fF. Minimum delays are 0 in and out, so a path outside the block must take at least the clock skew between its
register and the block's mean arrival. Hold closed at +9.2 ps at FF (r25).

=====================================  ============  =====  ============  ============================================
group                                  clock         edge   outside (ps)  left inside (ps)
=====================================  ============  =====  ============  ============================================
``seg_*`` (parser adjacent)            ``clk``       west   330           583
``post_*``, ``cpl_*``                  ``clk``       north  420           493
``axi_*`` (DMA fabric across the die)  ``clk``       east   515           398
``ahb_*``, ``hresetn``                 ``hclk``      south  900           1,040
``tms``, ``tdi``, ``trst_n``, ``tdo``  ``tck``       south  6,000 (30%)   13,400 (``tdo`` 3,400 from the falling edge)
``scan_in``, ``scan_out``              shift, 10 ns  south  3,000 (30%)   6,700
=====================================  ============  =====  ============  ============================================

``rst_n`` is asynchronous. Only its wire to the reset synchronizer is bounded, to 941 ps, and it has no hold check. The
constraints take ``trst_n`` as released with ``tms`` high and time it as a ``tck`` input with recovery and removal checks.
``scan_en`` and ``test_mode`` are static and held by case analysis in all four modes. The tester changes ``scan_en`` only
between a shift and a capture, one shift period apart.

At r25 the setup slack is +7.3 ps at SS in the func, capture and mbist modes and +577.6 ps in shift. The worst path is
inside the block (``u_lookup.c_state[35]`` to ``u_lookup.u_job_queue.entries[0][248]``). The worst output,
``axi_wdata[111]``, has +26.4 ps. The chip must still hold each budget exactly, since the paths through the ports were
repaired to them.


Resets
------

The three resets are active low, and each domain can be reset alone. What each does alone, and to transfers in flight, is
given in the interface specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - assertion and release
     - after release
   * - ``rst_n``
     - asserted asynchronously. Released through a two-flop synchronizer and twelve registered copies, all on the third
       rising edge of ``clk`` after the pin rises.
     - the clear walk runs for 2,048 cycles with ``seg_tready`` and ``post_ready`` low. On r25's netlist they rose 2,055
       cycles after the pin.
   * - ``hresetn``
     - synchronous to ``hclk``, taken from the pin without a synchronizer. ``hclk`` must run while it is low.
     - the first transfer after release is answered
   * - ``trst_n``
     - asynchronous, with ``tck`` running or stopped
     - Test-Logic-Reset with IDCODE selected. The TAP follows ``tms`` from the first rising edge of ``tck``.

No order between the three is required. STATUS and MBIST_STATUS show the core's state from the fifth rising edge of
``hclk`` after a rising edge of ``clk`` with ``rst_n`` low, because their synchronizers and views have no reset, so a
system that reads them early after power-up holds ``hresetn`` low that long. The four-state netlist simulation (``make resetsim``, passed on r25) starts with
all flops and macro words unknown, releases ``rst_n``, then ``hresetn`` just after the next rising edge of ``hclk``, then
``trst_n`` 40 ns later with ``tck`` stopped, and starts ``tck`` 200 ns after that. No control output is unknown.

The AXI4 slave and the segment source must be reset with ``rst_n``, because a burst or a segment cannot be finished across
it. A core command issued during the reset or the clear walk waits and is carried out afterwards. STATUS.core_ready
(bit 0 at 0x0004) reads 1 once the walk has ended, and 0 while MBIST is busy. Under ``test_mode`` the copies of the core reset follow ``rst_n``
directly, so the tester controls them.


AXI4 ties
---------

The write master has one ID and issues INCR bursts of 32-byte beats, so the block has no ID, size, burst, lock, cache or
protection ports and no read channels. Integration ties the slave's inputs as follows:

=======  =======  ==========================================
signal   value    note
=======  =======  ==========================================
AWID     0        one ID, so responses return in issue order
AWSIZE   3'b101   32-byte beats
AWBURST  2'b01    INCR
AWLOCK   0        normal access
AWCACHE  4'b0011  bufferable, modifiable
AWPROT   3'b000   unprivileged, secure, data
=======  =======  ==========================================

``axi_awaddr`` carries 50 bits of host byte address. A burst has 1 to 128 beats and never crosses a 4 KB page. Its
address comes no later than its first data beat, up to 17 bursts can wait for a response, and ``axi_bready`` is high
whenever the core is out of reset. ``axi_bresp`` of 2 or 3 counts as an error.


Order of commands, segments and posts
-------------------------------------

The parser and software must follow one rule. From the CMD write that issues a connection's CLOSE until the OPEN that
follows has finished, they send no segment and no post for that connection. Software issues that OPEN only after the CLOSE
has finished (CMD_STATUS.busy reads 0). A segment or post sent in that interval may be placed on the old connection,
dropped or refused, or placed on the new one.

Software must also keep to these:

- CMD_ARG0 and CMD_ARG1 are not written while CMD_STATUS.busy is 1. A CMD write while busy is ignored and sets overrun.
- The translation of an IO page is not changed or invalidated while a buffer or anonymous page on it has not completed.
- A buffer is 256-byte aligned and does not run past the top of the 16 MB IO space. It is posted at or above the
  connection's floor (interface specification, section Connections), or it comes back REFUSED.
- After ``rst_n`` and after each MBIST run, all connections are closed, all translations invalid and the page queue empty.
  Buffers and pages posted before are never completed. Software opens its connections, writes its translations and posts
  again.

Full rate needs whole-beat payloads and 32-byte aligned buffers, because each segment starts a new beat.


Power
-----

The grid has M1 and M2 rails, straps on M5 and M6 (M5 also over the macros, whose supply pins are on M4) and M7, M8 and
M9 straps up to the bumps. VDD and VSS alternate on each layer. The supply enters the block only at M9.

=====  ================================================================================================================
layer  straps
=====  ================================================================================================================
M7     0.544 um wide and 0.544 um apart, in pairs at a 10.8 um pitch
M8     1.6 um wide and 1.6 um apart, in pairs at a 6.4 um pitch
M9     four straps 1.6 um wide under each bump column, at ± 2.4 and ± 7.2 um from its centre, over the height of the core.
       The columns are 25 um apart and alternate VDD and VSS. The 24 VDD and 24 VSS straps are the abstract's supply pins.
=====  ================================================================================================================

The bumps form a staggered array at the specification's 50 um bump pitch. Four rows 50 um apart alternate VDD and VSS,
and each row has six bumps 50 um apart over its own net's columns, so the nearest bump of the other supply is 56 um away.
This gives 24 sites, 12 for each supply, each with a 16 um pad over its four M9 straps. Sign-off feeds the grid at 12
points under each pad, 144 points for each net (``flow/bump_sources.py`` prints them, and ``signoff/rpe.toml`` holds
them under ``[power]``).

.. table:: Bump sites in block coordinates (um)

   ====  ================================================  ==============
   net   column centres, x                                 row centres, y
   ====  ================================================  ==============
   VDD   18.02, 68.02, 118.02, 168.02, 218.02, 268.02      28.68, 128.68
   VSS   43.02, 93.02, 143.02, 193.02, 243.02, 293.02      78.68, 178.68
   ====  ================================================  ==============

The chip's bump map must put its VDD and VSS bumps on these sites, or the drop below no longer holds. Sign-off used to
feed the grid at a bump over every column in every row, 24 a supply with neighbouring bumps 25 um apart along a row,
which is twice the density that the pitch allows, and read 1.29% on VDD and 1.18% on VSS on release 1.0's layout
(r18).

The specification allows a static drop of 3% per rail at 1.25 times the larger of two loads, full-rate placement and
MBIST on all twelve macros at once, at SS (0.63 V). Sign-off measures the drop at the workload's power. Static drop scales
with current, so the drop is carried over to 1.25 times the larger load by the ratio of the two loads (109.4 / 106.6 =
1.027), as ``make targets`` does with sign-off's figure. The figures below come from sign-off's power and IR checks of
r25, fed at the bump points above.

.. table:: Static drop at SS, run r25

   ======================================================  ===================
   figure                                                  value
   ======================================================  ===================
   workload power (sign-off, func mode, workload run)      106.6 mW
   MBIST load (``make targets``)                           109.4 mW, the larger
   drop at the workload, VDD                               1.98%, 12.5 mV
   drop at the workload, VSS                               1.64%, 10.3 mV
   VDD at 1.25 times the MBIST load, 1.98% × 1.25 × 1.027  2.54%, 16.0 mV
   VSS at 1.25 times the MBIST load, 1.64% × 1.25 × 1.027  2.10%, 13.2 mV
   specification's limit                                   3%, 18.9 mV
   left for the chip, 3% − 2.54%                           0.46%, 2.9 mV
   ======================================================  ===================

The worst VDD point is at the north edge of the core at (145.8, 204.9), beside the hold buffer ``hold24303`` on the input
``post_seq[3]``, 76 um north of the upper VDD bump row. The worst VSS point is at (16.5, 59.4), beside the buffer
``clk_split_26`` of the ``clk`` tree, 19 um south of the lower VSS bump row. The drops of the two levels add, so the
chip's own analysis must keep the drop from its supply to the block's bumps within 0.46% (2.9 mV) at the same load and
corner. VSS drops less than VDD, so the same share covers it.


Test
----

Scan
~~~~

All flops of ``clk`` and ``hclk`` are ``SDFH`` scan flops on 16 chains. The 80 flops of the TAP and the 14 of the
``rst_n`` synchronizer stay off the chains. ``SDFH`` has only an inverted output, so each stage inverts.

.. table:: Chains, run r25

   ============================================  ==========================================================
   figure                                        value
   ============================================  ==========================================================
   scan flops                                    16,991
   chain lengths                                 1,062 (chains 0 to 14), 1,061 (chain 15, inverting)
   lockup latches                                6, one on each of chains 6 to 11, where it passes from ``hclk`` to ``clk``
   shift cycles a pattern, at 10 ns              1,062, 10.62 us
   scan wiring (limit 4%)                        2.51% of routed signal wire
   shift simulation through all chains           passes (``make scansim``)
   ============================================  ==========================================================

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Within a chain the ``hclk`` flops come first, so a chain changes
clock at most once. The lockup latch is a ``DLLx1_ASAP7_75t_R`` beside the last ``hclk`` flop, clocked from that flop's
clock and transparent while it is low. It adds no shift cycle and no inversion.

The chain definition is ``rpe_scan_chains.txt``, written by the flow when it stitches the chains after placement. Its
format is given in Scan and TAP, section Chain definition. The ECO stages keep the order and the flops' names, and the
shift simulation compares the file with the final netlist.

The shift and capture constraints rest on these tester conditions:

- Shift at 100 MHz, ``clk`` and ``hclk`` pulsed at one period (10 ns) and phase, with ``scan_en`` and ``test_mode`` at 1.
- At-speed capture with ``clk`` at 941 ps and ``hclk`` at 2 ns, ``scan_en`` at 0 and ``test_mode`` at 1.
- ``rst_n`` held high through shifts and captures. A pattern changes it only while the clocks are stopped.
- ``scan_en`` held at 1 throughout a shift and changed only between a shift and a capture.
- ``hresetn`` acts the same in all modes. In functional use ``scan_en`` and ``test_mode`` are 0.

TAP
~~~

Each instance has its own IEEE 1149.1 TAP with a 4-bit instruction register and no boundary scan. The block does not fix
how its TAP joins the chip's. ``tdo`` changes on the falling edge of ``tck`` and is driven low outside Shift-IR and
Shift-DR. The block has no output enable for it. Capture-IR loads 0001, and ``trst_n`` or Test-Logic-Reset selects
IDCODE. The instruction map ``rpe_tap.txt`` is generated from the TAP's RTL and gives the same codes as the table.

====  ==========  =======  ======================================================================
code  name        DR bits  data register
====  ==========  =======  ======================================================================
0001  IDCODE      32       0x15250001 (version 1, part 0x5250, manufacturer 0)
1000  MBIST_CTRL  1        captures the pending request. Update-DR with 1 requests an MBIST run.
1001  MBIST_STAT  15       bit 0 busy, bit 1 done, bit 2 any fail, bits 14:3 fail[11:0]
1111  BYPASS      1        captures 0. Any other code also selects BYPASS.
====  ==========  =======  ======================================================================

The manufacturer field of IDCODE is 0, which JEP106 assigns to no manufacturer. The value is a constant of ``rpe_tap``
(``IDCODE_VALUE``) and not a parameter or a port, so both instances return the same IDCODE and another manufacturer code
needs a new netlist or a layout ECO.

MBIST
~~~~~

One controller runs March C- on all twelve macros at once at core speed. Either AHB-Lite or the TAP starts a run. The
first start wins and a start while busy is ignored. A start closes the segment and post ports and waits until the block
has drained, which needs the AXI4 slave to answer and ``cpl_ready`` to be given. After done the clear walk runs.

Through AHB-Lite a run is started by writing 1 to MBIST_CONTROL (0x0030) bit 0, and MBIST_STATUS (0x0034) gives busy in
bit 0, done in bit 1, any fail in bit 2 and fail[11:0] in bits 27:16. Through the TAP, MBIST_CTRL starts a run and
MBIST_STAT gives the same status. The fail bits are valid only while done reads 1. A read or capture that shows done
shows the fail bits of that run, also while ``rst_n`` is clearing done, and after a start busy or done always reads 1,
also in the first transfer after ``hresetn`` alone.

.. table:: Fail bit of each macro

   ======  =========================  =========================================  =======
   bit     macro                      instance                                   size
   ======  =========================  =========================================  =======
   0       staging bank 0, low half   ``u_staging.u_bank0_low.u_ram``            256x128
   1       staging bank 0, high half  ``u_staging.u_bank0_high.u_ram``           256x128
   2       staging bank 1, low half   ``u_staging.u_bank1_low.u_ram``            256x128
   3       staging bank 1, high half  ``u_staging.u_bank1_high.u_ram``           256x128
   4       connection state           ``u_lookup.u_state.u_ram``                 256x64
   5 to 8  descriptors 0 to 3         ``u_lookup.u_desc0.u_ram`` to ``u_desc3``  256x128
   9       translation 0              ``u_translate.u_xlate0.u_ram``             2048x39
   10      translation 1              ``u_translate.u_xlate1.u_ram``             2048x39
   11      range table                ``u_complete.u_ranges.u_ram``              256x128
   ======  =========================  =========================================  =======

A run takes 20,637 cycles from the start reaching ``clk`` to done in the testbench, against the specification's
25,000 (r25).

MBIST netlist simulation
~~~~~~~~~~~~~~~~~~~~~~~~

``make mbistsim`` runs MBIST on the final netlist in Verilator, with the macros simulated by the block's own models, which
replace the word on a write. ``netsim/macro_faults.py`` finds the twelve macros in the netlist in fail-bit order and
writes a task that forces one stuck-at cell into a model's word at each falling edge of ``clk``, between the macro's
writes and reads, so all reads of that word see it. Each run starts MBIST after the clear walk, checks busy through both
ports, polls until done, and then reads MBIST_STATUS and MBIST_STAT. It passes when both show done, the any-fail bit and
exactly the fail bit of the faulted macro (none in a clean run), within 25,000 cycles, and the ports open again after the
clear walk.

.. table:: MBIST netlist simulation, run r25

   ===============  ========  =====================================================  ========================  ======
   run              start     injected fault                                         MBIST_STATUS, MBIST_STAT  cycles
   ===============  ========  =====================================================  ========================  ======
   clean-ahb        AHB-Lite  none                                                   0x00000002, 0x0002        20,666
   clean-tap        TAP       none                                                   0x00000002, 0x0002        20,651
   ranges-ahb       AHB-Lite  range table (bit 11), word 156, bit 77 stuck at 1      0x08000006, 0x4006        20,666
   translation-tap  TAP       translation 1 (bit 10), word 1500, bit 20 stuck at 0   0x04000006, 0x2006        20,651
   state-ahb        AHB-Lite  connection state (bit 4), word 255, bit 63 stuck at 1  0x00100006, 0x0086        20,666
   descriptor-tap   TAP       descriptor 1 (bit 6), word 0, bit 0 stuck at 0         0x00400006, 0x0206        20,651
   ===============  ========  =====================================================  ========================  ======

All six runs pass on r25's netlist. The simulation is handed off with the netlist and runs on it with
``make mbistsim NETLIST=path/rpe.v``.


Estimates
---------

These figures rest on views that are not the silicon's and are estimates:

- The SRAM Liberty views are typical only (0.7 V, 25 C). Sign-off and the hand-off constraints derate them by 10% early
  and late against 5% for cells and wires. Timing figures through a macro rest on them.
- The MBIST load charges the specification's 3 mW for each 256x128 and 2048x39 macro and 2 mW for the 256x64 (35.0 mW)
  on top of 74.4 mW of logic and macro views. The workload's 106.6 mW holds 71.1 mW that the macros' typical views give.
  The static drop rests on both (r25).
- The workload's activity comes from a simulation without cell delays, so glitch power is left out.
- One set of RC rules serves all corners, so the wire capacitance is 142.5 pF at SS, TT and FF (r25).
- The macros have no layout in the kit. DRC and LVS took them as black boxes from their LEF pins.


Known limitations
-----------------

- The block is built with ``LOOKUP_COMPARATORS`` = 4, so it looks up one segment every four cycles. Posts, edge updates
  and commands share the lookup. The bench measured 32,000 placed bytes a kilocycle with 4,096-byte segments, 30,801 with
  1,460-byte segments and 14,222 with 64-byte segments and a post after every eighth (r25).
- The block holds 102,035 standard cells after routing (r25), over twice the planned 50,000.
- An MBIST run waits for the drain. A slave that holds back its responses or a held ``cpl_ready`` holds the run.
- ``hresetn`` has no synchronizer and must be released synchronously to ``hclk``.
- The kit has no antenna rules, so antennas were not checked. The DRC deck ran on 135 of the die's 672 windows and counts,
  without judging, 119,141 markers of 19 rules that stock blocks also break. ASAP7 has no LVS deck, so LVS traced the GDS's
  metal and vias to the cells' pins and extracted no device (r25).
- ``make finish`` alone gives the layout before the timing ECO. On its own extraction it misses setup by 1.9 ps and hold
  by 8.2 ps (r25). The hand-off views come from the ``eco`` layout.


Hand-off views
--------------

``make handoff`` writes the views of the signed layout (``SIGNED_VARIANT=eco``) into ``build/handoff``, with its logs
and readbacks in ``build/handoff-work``, and ends with ``make handoff-check``. That target reads every view back as the
chip will and fails when one is wrong. It can also be run alone on views already written.

======================================  =============================  =============================================
file                                    view                           made by
======================================  =============================  =============================================
``rpe.gds``                             layout                         copy of the ``eco`` stream-out
``rpe.v``                               scan-inserted netlist          copy of the ``eco`` final netlist
``rpe.lef``                             abstract                       ``write_abstract_lef``, occupied layers
                                                                       bloated
``rpe.spef``                            parasitics, for every corner   ``flow/eco_extract.tcl`` on the final
                                                                       database
``rpe_{func,shift,capture,mbist}.sdc``  flat constraints of each mode  ``write_sdc`` after the mode's constraints
                                                                       are read at SS on the built tree and SPEF
``rpe_{SS,TT,FF}.lib``                  timing model of each corner    ``write_timing_model``, one session a
                                                                       corner, from ``rpe_func.sdc`` without
                                                                       driving cells
``rpe_scan_chains.txt``                 chain definition               ``flow/scan_stitch.tcl``, kept by the ECOs
``rpe_tap.txt``                         TAP instruction map            ``flow/tap_map.py`` from the TAP's RTL
======================================  =============================  =============================================

The constraint files in ``constraints/`` take the mean clock arrival from the installed sign-off command and do not load
without it, so the chip should read the flat files.

Views as read
~~~~~~~~~~~~~

These are the readings of ``make handoff-check`` and of flat timing on the views built from r24's signed layout. Each
check was seen to fail on a bad copy of its view when it was written, on release 1.0's views. That was not repeated on
r24's. Views written before the check existed must not be used. Their
timing models kept the port drivers (the SS model was up to 32 ps off flat timing), and their ``rpe_capture.sdc`` took
another ``hclk`` reference register.

Netlist, layout and parasitics:

- ``rpe.v`` and ``rpe.gds`` are byte for byte equal to the signed layout's netlist and GDS. ``rpe.v`` holds 101,574
  instances, the 101,562 standard cells and the 12 macros.
- ``rpe.gds`` has 241 structures under ``rpe``. The twelve macro instances refer to ``fakeram_256x128`` (9),
  ``fakeram_256x64`` (1) and ``fakeram7_2048x39`` (2), which the file does not define, so the chip's stream-out must
  bring those layouts from the chip's macro library.
- ``rpe.spef`` is one extraction for all corners and equals sign-off's SPEF of each corner except for the date line.
  Read with the netlist, every net with a load is annotated. The 51 drivers without parasitics have no load: the unused
  inputs ``ahb_haddr[1:0]``, ``ahb_htrans[0]`` and ``axi_bresp[0]``, and 47 dummy clock loads of the tree.

The abstract was read with the kit's technology LEF into OpenROAD, as a chip floorplan reads it:

- It is a CLASS BLOCK macro of 311.04 by 207.36 um, the die of the flow.
- It has 969 signal pins, one for each port bit of ``rpe.v`` with the netlist's direction, each on the edge, layers and
  stretch of the pin map.
- M1 to M9 are obstructed over the whole outline, so nothing of the chip is routed over the block. The M9 obstruction
  overlaps the supply straps, so the chip connects to the block's supply only on those straps.
- VDD and VSS (USE POWER and GROUND) are 24 M9 straps each, 1.6 um wide. Every bump point of sign-off's power sources lies
  on a strap of its own net, and every strap carries bump points.
- It carries no antenna data, so a chip-level antenna check does not see the block's gates behind its pins.

Each SDC file was read into a fresh session with ``rpe.v`` and the SS cell libraries:

- Each file stands alone. It sources, includes and reads no other file, and it loads without a warning. ``check_setup``
  reports no unconstrained endpoint, unclocked register, register with several clocks, loop or generated-clock fault.
  Only ``rst_n`` has no input delay, in func and mbist, and a ``set_max_delay`` of 941 ps bounds it.
- Written back, each file equals line for line the constraints that sign-off timed in its mode at SS: the clocks (``clk``
  941 ps, ``hclk`` 2 ns, ``tck`` 20 ns, and 10 ns for ``clk`` and ``hclk`` in shift), budgets, case analysis, derates
  and exceptions. The files keep the driving cell and the 5 fF load of the port budgets.
- The budgets of each clock count from one reference register, chosen at SS and fixed in the files
  (``u_write.retire_read[3]`` for ``clk``, ``u_regs.result1[7]`` for ``hclk``, ``u_tap.fail_bits[2]`` for ``tck``).
  Sign-off chooses it at each corner and took other registers for ``clk`` and ``hclk`` at TT and FF. The SS register of
  ``clk`` arrives 1.0 ps before the mean of the ``clk`` registers at FF and 0.6 ps before it at TT, and that of ``hclk``
  within 0.4 ps of its mean. For ``tck`` sign-off took the same register at every corner. Timing the block at TT or FF
  with these files therefore moves the core budgets by up to 1.0 ps against sign-off.

Each timing model was read on its own, instantiated in a top with every port of ``rpe.v``, and compared on 19 ports with
flat timing: the netlist with ``rpe.spef`` and the corner's cell libraries, under ``rpe_func.sdc`` with its driving
cells, port delays and clock uncertainty taken out, and with propagated clocks. Each figure is a requirement at the
block's pins, counted from the edge at its clock pin, with a 5 fF load on the outputs. A negative setup means that data
may arrive after the edge at the pin, because the block's clock latency lies inside the arc.

- Each model is written in a session with one corner's libraries alone: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C,
  FF at 0.77 V and 0 C.
- Setup and hold equal flat timing without derates to 0.1 ps at every corner. The latest clock-to-output reads 0.3 to
  2.2 ps early, because the model's output tables replace the load of the block's own wire to the pin by the top's load.
  ``make handoff-check`` allows 3.0 ps (``HANDOFF_TOLERANCE``).
- The models have no on-chip variation. Against sign-off's flat timing with its derates they are optimistic by up to
  31 ps on input setup, 26 ps on input hold and 34 ps on clock-to-output at SS (19, 17 and 23 ps at FF). The chip must
  add this, by derating the models' arcs or by margin.
- A model keeps only the latest clock-to-output. The earliest clock-to-output that a top reads from it is therefore up to
  360 ps (SS), 248 ps (TT) and 185 ps (FF) later than the block's real earliest path, each time on ``ahb_hrdata[0]``.
  Hold at the chip's registers fed by the block must not be judged on the models. It needs flat timing or a margin for
  each output.
- VDD and VSS appear as plain inputs without arcs, not as ``pg_pin``. The models carry no ``max_transition``,
  ``max_capacitance`` or leakage.
- The clock pins carry the block's latency for the chip's tree, latest sink, rising and falling: ``clk`` 294.4 and 320.1 ps
  at SS, 250.4 and 273.8 ps at TT, 229.6 and 251.2 ps at FF, and at SS ``hclk`` 81.5 and 85.9 ps and ``tck`` 56.0 to
  69.2 ps. These are without the port driver and without derates, so they are not the insertion of the clock table.

In the table below each corner gives the model's figure, then flat timing without derates, then flat timing with
sign-off's derates (5% on cells and wires, 10% on the macros).

.. table:: Timing model against flat timing on sample ports, run r24 (ps)

   =================  =========================  ===================  ===================  ===================
   port               figure                     SS                   TT                   FF
   =================  =========================  ===================  ===================  ===================
   ``seg_tvalid``     setup                      136.7, 136.7, 165.6  67.8, 67.8, 89.6     30.3, 30.3, 48.1
   ``seg_tvalid``     hold                       121.4, 121.4, 141.7  121.5, 121.5, 137.6  125.9, 125.9, 139.7
   ``post_valid``     hold                       83.5, 83.5, 106.3    100.0, 100.0, 117.3  112.3, 112.3, 129.7
   ``ahb_hsel``       hold                       -10.1, -10.1, -1.6   7.7, 7.7, 14.0       16.9, 16.9, 21.9
   ``seg_tready``     clock-to-output, latest    631.2, 633.2, 664.9  479.4, 481.0, 505.1  395.0, 396.7, 416.5
   ``ahb_hrdata[0]``  clock-to-output, latest    673.7, 674.1, 707.8  472.0, 472.4, 496.1  355.0, 355.4, 373.2
   ``ahb_hrdata[0]``  clock-to-output, earliest  649.4, 289.6, 275.2  456.0, 208.5, 198.1  347.7, 162.6, 154.4
   =================  =========================  ===================  ===================  ===================

What was not read:

- The GDS was compared with the signed GDS only. It was not streamed again, and DRC and LVS stand as sign-off ran them.
- Only 19 of the 969 ports were compared with flat timing, 11 inputs and 8 outputs from every interface but scan. The
  models cover the functional mode only, so the scan ports, timed in shift, have no model and were not compared.
- The SDC files were compared with sign-off's constraints at SS only.
- The chain definition was checked against the netlist's names (16 chains of 1,061 to 1,062 flops and 6 lockup
  latches), not traced through it. The shift simulation of the chain table traces it.
- The TAP map was checked against its generator and the TAP table, and was not simulated.
- No chip-level run has read the views together, with the abstract in a floorplan or the models in timing.
