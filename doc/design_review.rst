Design review
=============

The plan was reviewed before any design work against the specification's targets alone. Concrete cases were worked through
it and its budgets recomputed, and only faults shown by a failing case were kept (R1 to R13). The extensions of the plan
(connection reuse, anonymous placement, edge reporting, MBIST start) were then checked the same way (S1 to S6). L1 to L12 came
after the RTL, from the protocol models, the testbench, a top-level simulation, a reading of the interface specification
against the RTL and directed cases at the block's ports. Every fix below is now in the design plan or the interface specification. Later changes to the
architecture are reviewed the same way and added here.

Bench runs are named as the testbench takes them (``test=NAME``, each with its case file in ``tests/cases``), and the text in
parentheses names the directed case inside the run. Model runs are named as ``make model`` and ``make model-faults`` run them.
Our own scripts are named by their make targets:

- ``make resetsim`` (``netsim/reset_tb.sv``) simulates the netlist in Icarus with four-state cell models, from unknown
  flops and macro words and with all three resets asserted. ``rst_n`` is released after 16 ``clk`` cycles, ``hresetn`` at
  the next ``hclk`` edge and ``trst_n`` 40 ns later, and ``tck`` stays stopped until 200 ns after that. Every control
  output must be known from its reset on, the ready outputs must stay low until the clear walk ends, no MBIST run may
  start, and IDCODE and MBIST_STAT are then read through the TAP.
- ``make mbistsim`` (``netsim/mbist_tb.sv``) runs March C- on the netlist in Verilator six times, started from AHB-Lite or
  the TAP. Two runs are fault-free. In each of the other four the testbench forces one stuck cell into one macro model,
  through a task that ``netsim/macro_faults.py`` writes from the netlist: the range table (word 156, bit 77 at 1),
  translation 1 (word 1500, bit 20 at 0), connection state (word 255, bit 63 at 1) and descriptors 1 (word 0, bit 0 at 0).
  A run must reach done within 25,000 cycles with exactly the faulted macro's fail bit, or none, read through both
  AHB-Lite and the TAP.
- ``make scansim`` shifts random bits through all 16 chains of the netlist at 10 ns and checks each one at ``scan_out``.
- ``make targets-power`` estimates the MBIST load at SS with every register of the controller and the collars toggling
  each cycle, plus the specification's macro figures (``flow/mbist_power.tcl``). ``flow/check_power_load.py`` then carries
  sign-off's drop at the workload over to 1.25 times the larger of the two loads.

All four passed on the netlist and layout of r18 inside its ``make signoff`` (run record of r18). The make targets are in
``netsim/netsim.mk`` and ``flow/targets.mk``. Sign-off's faults check plants a fault in a copy of r18's build for each of
the following, and each was seen to fail its script: one flop's scan enable tied low and two flops swapped in the chain
definition (``make scansim``), the TAP's ``tdo`` flop without its asynchronous reset (``make resetsim``), the range
table collar's fail bit held clear (``make mbistsim``), and a drop at the workload of 2.38%, inside its own bar, given to
``flow/check_power_load.py`` with r18's two loads.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two lookup commands run two cycles apart, and the first writes its state word in the cycle in which the second reads
       it. The state macro has one port, so an access is lost or the interval grows to three cycles.
     - serious
     - Reads on even cycles and writes on odd ones. The state write lands one cycle after the next command's read (cycle 5
       of a four-cycle slot at ``LOOKUP_COMPARATORS`` = 4, cycle 3 of a two-cycle slot at 8), and the next command takes
       the word through the bypass.
     - ``test=pipeline`` (one-beat segments at the lookup rate, four connections interleaved, state read back after each),
       ``test=latency``
   * - R2
     - Only ``rcv_nxt`` was bypassed. A post then a segment of one connection wrote back the old ring count and lost the post.
       Two segments that both passed one buffer's end popped it twice. Two posts into one 128-bit descriptor word lost the
       first.
     - serious
     - The next command takes the whole state word and any descriptor word just written. A post writes the whole 128-bit
       word.
     - ``pipeline`` with ``pipeline-fault1`` and ``pipeline-fault2``, ``test=pipeline`` (the three R2 cases: post and
       segment, two segments, two posts in one word)
   * - R3
     - A segment popped its own buffer in cycle 2 and issued its write in cycle 5. The completion, ordered only behind writes
       issued before the pop, reached the application ahead of the data.
     - serious
     - Records enter one queue in lookup order, and a command's pops follow its own pieces.
     - ``messages`` with ``messages-fault1``, ``test=pipeline`` (R3 case, responses held 50 cycles), ``test=stress`` seeds 1
       and 2 (host memory checked at every completion)
   * - R4
     - A range recorded after the edge update that reached it had been applied was never merged, because no later record
       checked it. The buffer never completed and a request and response exchange stalled.
     - serious
     - Every applied edge update returns as an EDGE record with the new edge, and completion checks its ranges again.
     - ``messages`` with ``messages-fault2``, ``test=reorder`` (the two R4 cases, hole repaired with the last out-of-order
       segment in flight, then idle)
   * - R5
     - The kit's macro models OR a write into the old word. March C- reads 1 where it expects 0 in every fault-free collar,
       and every state update is corrupted in simulation.
     - serious
     - Own models that replace the word on a write, named to sign-off as the macros' models.
     - ``test=mbist`` (March C- writes ones, then zeros, and reads zeros at every address of every macro model),
       ``make mbistsim`` (two fault-free runs and four with a stuck cell, on the netlist with these models)
   * - R6
     - With no anonymous page free, the state write advanced ``rcv_nxt`` and popped the buffer before the split found no
       page. The bytes were lost and every retransmission was dropped as a duplicate.
     - serious
     - The lookup reserves every page before its state write. With too few, the whole segment is dropped with no change.
     - ``test=anon`` (R6 case, page queue empty and then short for a segment that needs three pages, and the out-of-order
       case placed after pages are posted)
   * - R7
     - ``cpl_ready`` held low filled the queues. An edge update that popped three buffers waited inside the lookup for queue
       room, while completion waited to hand the lookup its next update.
     - serious
     - Completion never waits on the lookup, and an update that can't be queued is kept as pending. The lookup admits a
       command only when the job queue to the split has room for its job.
     - ``messages`` with ``messages-fault3`` and ``messages-fault7``, ``test=reorder`` (the four R7 cases, completion port
       held or write responses slowed during out-of-order repair)
   * - R8
     - ``rst_n`` alone left the macros as they were. From random or all-ones contents the first segment after reset wrote
       to an unposted page and completed an unposted buffer.
     - serious
     - A clear walk after ``rst_n`` closes every connection, empties the ranges and invalidates every translation, and the
       ready outputs stay low until it ends. The AXI4 slave is reset with ``rst_n``.
     - ``test=resets`` (``rst_n`` alone in mid-traffic, a segment and a post offered in the first cycle after),
       ``make resetsim`` (from unknown macro words, ready outputs low until the clear walk ends, 2,055 cycles after
       ``rst_n`` on r18), ``signoff`` gatesim (every bench run, ``test=resets`` among them, on the synthesized and the
       final netlist from three random starts and from all ones, which fill the macros too, 24 of 24 passed on r18)
   * - R9
     - MBIST started over live traffic zeroed state and translation under the pipeline, issued AXI4 writes of March data and
       left queued work pointing at erased descriptors.
     - serious
     - A start closes the ports and drains the block first, the first start wins, and the clear walk runs after done.
     - ``test=mbist_traffic`` (R9 case, started from AHB-Lite and the TAP together during traffic on three connections)
   * - R10
     - The TAP reset was synchronous. With ``tck`` stopped and ``trst_n`` low at power-up, the TAP and its start request
       stayed unknown and MBIST could start by itself.
     - serious
     - The TAP's flops reset asynchronously from ``trst_n`` and stay off the chains. The start is a level request raised only
       by Update-DR (see S6).
     - ``test=resets`` (``trst_n`` alone in mid-traffic, IDCODE from the first ``tck``), ``make resetsim``
       (``tck`` stopped while ``trst_n`` is asserted and released, ``tdo`` known throughout, IDCODE from the first ``tck``)
   * - R11
     - The IR figure was to be read at the typical corner. At 0.63 V the 35 mW of macros draws 11% more current, and 2.4% at
       typical is about 3.0% at SS at one times the load.
     - serious
     - IR is judged at SS. Sign-off bounds the drop at the workload at 2.4%, and our own script carries it over to 1.25
       times the larger of the workload and the MBIST load and fails above 3%.
     - ``signoff`` ir at SS, ``make targets-power`` (r18: MBIST load 108.0 mW against the workload's 105.4 mW, the drop
       of 1.29% at the workload is 1.66% at 1.25 times the MBIST load, limit 3%)
   * - R12
     - Posts and edge updates take lookup slots, so 64-byte segments with posts interleaved fall below 32 bytes a cycle.
     - minor
     - The full rate is claimed only while nothing else waits, for whole-beat payloads of four beats or more at
       ``LOOKUP_COMPARATORS`` = 4 and three or more at 8. At 4 every command takes a four-cycle slot.
     - ``test=workload`` (4,096-byte and 1,460-byte segments, and 64-byte segments with a post after every eighth,
       14,222 bytes a kilocycle, reported only)
   * - R13
     - The staging read bus was to cross the translation macros on M5 to M7, but only M6 runs east-west over them.
     - minor
     - The write engine sits west of the translation macros, and only AXI4 signals cross them, on M6.
     - floorplan check in CI (pin layers and sides), global route congestion over the east macros (run record)
   * - S1
     - With ``rcv_nxt`` at 1000 and no buffer, bytes 2000 to 2999 go to an anonymous page. A post for 1000 to 3999 is taken,
       then 1000 to 1999 and 3000 to 3999 arrive. The buffer completes with 2000 to 2999 never written into it.
     - serious
     - The state keeps the anonymous high-water mark (``anon_off``). A post that starts below ``rcv_nxt``, below that mark
       or below the ring's last end is refused.
     - ``messages-posts``, ``test=anon`` (case 1, both parts)
   * - S2
     - A connection number was closed and opened again. Ranges and queued edge updates of the old connection were still live
       and moved the new connection's edge.
     - serious
     - CLOSE travels through the record queue. Completion clears the range row and flags and cancels queued edge updates
       before CLOSE is acknowledged, and OPEN is issued only after that.
     - ``messages-close``, ``test=reorder`` (case 2, and close with buffers posted and a range held, then open and use
       again)
   * - S3
     - No port reported the written in-order edge. A peer that waits for an acknowledgement stalled whenever the bytes in
       flight did not fill a buffer.
     - serious
     - An EDGE completion (status 2) reports the written edge whenever it advances, merged per connection while the port is
       busy.
     - ``messages`` (no report ahead of written bytes, none backwards), ``test=reorder`` (case 3, reports merged while the
       port is held)
   * - S4
     - MBIST started while a segment was part received. The checksum, taken on the stream, passed, while the beats staged
       before the start held the test's zeros, so zeros were written to the buffer.
     - serious
     - The part-received segment is marked bad and dropped at its ``seg_tlast``. The drain also places complete segments
       waiting in staging before the test.
     - ``test=mbist_traffic`` (case 4, a 9,000-byte segment part received)
   * - S5
     - A post to a full ring had no stated outcome, so the buffer could vanish without ever being returned.
     - serious
     - The post is taken and returned as REFUSED. A page post to a full page queue is treated the same way.
     - ``test=anon`` (case 5, ring and page queue)
   * - S6
     - The TAP's MBIST start toggle could start a run after a reset, because a reset of either side changed the value that
       the other side compared.
     - serious
     - A 4-phase level handshake. The ``clk`` side starts on the rising edge of the synchronized request, and its
       previous-value flop follows that request during core reset.
     - ``test=mbist`` (``trst_n`` alone, then ``rst_n`` alone, neither starts a run), ``make resetsim`` (all three
       resets together from unknown state, no run starts)
   * - L1
     - Model counterexample with a non-empty ring. Buffer 0+1000 is in the ring and a post for 1000+1000 waits. Segment
       1000+1000 is looked up first and goes to an anonymous page. The post is then accepted at the ring's last end, and
       segment 0+1000 completes both buffers, the second without its bytes.
     - serious
     - The floor is the larger of ``rcv_nxt`` + ``anon_off`` and the end of the ring's last buffer, never the last end
       alone.
     - ``messages-posts`` with ``messages-fault4``, ``test=anon`` (post at the end of the ring but below anonymous bytes,
       refused with every field echoed)
   * - L2
     - Model counterexample. With the edge-update queue full, the pending flag is set for a range that straddles the edge. A
       retransmission then moves the edge past that range, and a later out-of-order range is recorded above a hole. The flag
       is still set, so the idle-time scan posts that range's end and ``rcv_nxt`` passes bytes never written.
     - serious
     - An EDGE record that finds no range straddling its edge clears the pending flag. A connection has at most one update,
       outstanding or pending.
     - ``messages-ranges`` with ``messages-fault5``, ``test=reorder`` (the two pending edge update cases on connections 48
       and 49)
   * - L3
     - Model counterexample. A segment of a connection waits for lookup while its CLOSE, which has priority, is looked up
       ahead of it. The CLOSE finishes, software opens the connection again, and the old segment is placed on the new one.
       Also, completions and an edge report of the old connection could leave after the CLOSE had finished.
     - serious
     - A CLOSE waits for the segments and posts queued ahead of it, with the integration rule that nothing is sent for the
       connection between CLOSE and the end of the next OPEN. Completion takes the CLOSE record only with its port empty and
       drops the connection's waiting edge report.
     - ``messages-close`` with ``messages-fault6``, ``test=reorder`` (the three CLOSE order cases)
   * - L4
     - Testbench. ``hresetn`` went through a reset synchronizer and was released two ``hclk`` edges after the pin. A master
       that starts a transfer in the first cycle after HRESETn rises had that transfer ignored.
     - serious
     - The ``hclk`` domain resets synchronously from the ``hresetn`` pin, timed as an AHB-Lite input. ``ahb_hreadyout`` is 1
       during the reset, and the first transfer after it is answered.
     - ``test=resets`` (``hresetn`` alone in mid-traffic, a read of ID in its first cycle)
   * - L5
     - Top-level simulation. MBIST_STATUS read in the ``hclk`` cycle in which done arrived through its synchronizer showed
       done with the fail bits still clear, so a failing run could read as a pass.
     - serious
     - The fail bits are taken into the read register while the synchronized done is 1, and done reaches the read view two
       ``hclk`` edges later (see L9 and L10).
     - ``test=mbist`` (status after done through AHB-Lite and the TAP, fault-free), ``test=mbist_traffic`` (descriptors 3
       stuck at 0, fail bit checked in the first read that shows done), ``make mbistsim`` (each injected fault's fail bit
       after done through both ports)
   * - L6
     - Interface specification. A frame longer than ceil(len/32) beats was staged until its ``seg_tlast``. One longer than the
       512-beat ring could never reach it and held ``seg_tready`` low for good.
     - serious
     - The intake marks the frame bad at ceil(len/32) beats and discards its further beats without staging them, counted as
       one framing error.
     - ``test=errors`` (``seg_tlast`` one beat late, length 9,001 over 282 beats). No run sends a frame longer than the ring.
   * - L7
     - An edge update carried the low 16 bits of the edge, and the lookup rebuilt the rest from its own ``rcv_nxt``. With write
       responses held and more than 32 KB of one connection's data sent again, the lookup's ``rcv_nxt`` passed a held
       range's end by more than 32 KB, the update wrapped into an advance, and ``rcv_nxt`` and the EDGE report jumped past
       bytes not yet written.
     - serious
     - Edge updates carry the whole edge, and the lookup applies one only if its edge is above ``rcv_nxt`` in sequence space.
       While an update is pending, the range row keeps its end's high half in slot 0's start field.
     - ``test=sequence`` (connection 54, retransmission over a held range with responses held), ``test=reorder`` (the
       pending edge update cases)
   * - L8
     - With the edge report buffer full, a newer EDGE record of the connection whose report was leaving for the port stage in
       that cycle was dropped, and the shift filled the last entry with an empty report of connection 0 at edge 0.
     - serious
     - The push goes to the entry past the last one and moves into the last entry with the shift.
     - ``test=reorder`` (edge reports with the merge buffer full, 16 rounds of 40 segments on 12 connections)
   * - L9
     - MBIST_STATUS read neither busy nor done for one ``hclk`` cycle at the end of a run, because the done view was
       registered once more than the busy view. The TAP took busy and done through two synchronizers that can resolve one
       ``clk`` edge on different ``tck`` edges.
     - serious
     - Both readers pass the synchronized pair on only once it has read the same on two edges, and AHB-Lite loads the busy
       and done views together.
     - ``test=mbist`` (MBIST_STATUS in every ``hclk`` cycle, MBIST_STAT captured throughout the run)
   * - L10
     - ``rst_n`` alone cleared done and the fail bits, and the command acknowledge and result, on the same edge, while the
       ``hclk`` and ``tck`` readers still saw done or the acknowledge. A failing run read as passing, and a failing command
       as succeeding.
     - serious
     - The fail bits and the command result have no reset. They hold until the next run's clear step or the next command's
       start, and the readers keep the fail bits that they took while done was seen.
     - ``test=mbist_traffic`` (``rst_n`` between two ``hclk`` edges after a failing run, MBIST_STATUS in every cycle and
       MBIST_STAT), ``test=resets`` (READ_COUNTER of index 16 across ``rst_n``, finished before the reset and after the walk)
   * - L11
     - STATUS.core_ready read 1 while MBIST drained, since the core clears its ready only in the clear step after the drain.
     - minor
     - STATUS hides core ready while MBIST is busy.
     - ``test=mbist`` (STATUS during a drain held by the write responses)
   * - L12
     - After ``hresetn`` alone, the first two transfers read MBIST_STATUS as neither busy nor done and STATUS with core
       ready set while MBIST drained or ran, because the filter and views of L9 restarted from zero while the core's
       state behind their synchronizers held.
     - serious
     - The filter, the busy and done views and the fail bits have no ``hresetn`` reset, like the synchronizers in front
       of them.
     - ``test=resets`` (24 ``hresetn`` pulses of 1 to 12 cycles before, during the held drain, during the March and
       after a run, five reads from the first cycle after each), ``test=mbist_traffic`` (the same after the failing run,
       and ``hresetn`` low at the third ``hclk`` edge after ``rst_n`` falls, where a reset of the fail bits alone would
       show done without them)
