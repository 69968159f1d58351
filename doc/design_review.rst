Design review
=============

The plan was reviewed before any design work by engineers who had no part in it and had only the specification's targets and
the plan. They worked concrete cases through it and recomputed its budgets, and only faults shown by a failing case were kept
(R1 to R13). The extensions of the plan (connection reuse, anonymous placement, edge reporting, MBIST start) were then
reviewed for the cases S1 to S6. Every fix below is now in the design plan or the interface specification, and each row
names the test or run that covers it. Later changes to the architecture are reviewed the same way and added here.

Names of the form ``bench test=NAME`` are provisional. They will follow the testbench once its runs are named.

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
     - Reads on even cycles and writes on odd ones. The state write moves to cycle 3, and the next command takes the word
       through the bypass.
     - ``bench test=lookup_back_to_back`` (every state word checked), ``bench test=latency``
   * - R2
     - Only ``rcv_nxt`` was bypassed. A post then a segment of one connection wrote back the old ring count and lost the post.
       Two segments that both passed one buffer's end popped it twice. Two posts into one 128-bit descriptor word lost the
       first.
     - serious
     - The next command takes the whole state word and any descriptor word just written. A post writes the whole 128-bit
       word.
     - ``model/pipeline.m``, ``bench test=adjacent_slots`` (post and segment, two segments, two posts, one connection)
   * - R3
     - A segment popped its own buffer in cycle 2 and issued its write in cycle 5. The completion, ordered only behind writes
       issued before the pop, reached the application ahead of the data.
     - serious
     - Records enter one queue in lookup order, and a command's pops follow its own pieces.
     - ``model/messages.m`` (no buffer completes with a write in flight), ``bench test=slow_bresp`` (host memory checked at
       every completion)
   * - R4
     - A range recorded after the edge update that reached it had been applied was never merged, because no later record
       checked it. The buffer never completed and a request and response exchange stalled.
     - serious
     - Every applied edge update returns as an EDGE record with the new edge, and completion checks its ranges again.
     - ``model/messages.m``, ``bench test=hole_repair_idle`` (hole repaired while the last out-of-order segment is in
       flight, then idle)
   * - R5
     - The kit's macro models OR a write into the old word. March C- reads 1 where it expects 0 in every fault-free collar,
       and every state update is corrupted in simulation.
     - serious
     - Own models that replace the word on a write, named to sign-off as the macros' models.
     - ``bench test=sram_replace`` (ones, then zeros, read zeros), MBIST netlist simulation, clean and with one injected
       fault (own script)
   * - R6
     - With no anonymous page free, the state write advanced ``rcv_nxt`` and popped the buffer before the split found no
       page. The bytes were lost and every retransmission was dropped as a duplicate.
     - serious
     - The lookup reserves every page before its state write. With too few, the whole segment is dropped with no change.
     - ``bench test=page_starved`` (a segment that needs three pages with fewer free, then pages posted and the
       retransmission placed)
   * - R7
     - ``cpl_ready`` held low filled the queues. An edge update that popped three buffers waited inside the lookup for queue
       room, while completion waited to hand the lookup its next update.
     - serious
     - Completion never waits on the lookup, and an update that can't be queued is kept as pending. The lookup admits a
       command only with room for its worst case.
     - ``model/messages.m`` (deadlock and liveness), ``bench test=cpl_stall`` (long stall during out-of-order repair, then
       release)
   * - R8
     - ``rst_n`` alone left the macros as they were. From random or all-ones contents the first segment after reset wrote
       to an unposted page and completed an unposted buffer.
     - serious
     - A clear walk after ``rst_n`` closes every connection, empties the ranges and invalidates every translation, and the
       ready outputs stay low until it ends. The AXI4 slave is reset with ``rst_n``.
     - ``bench test=reset_core`` (``rst_n`` alone in mid-traffic, a transfer in the first cycle after), ``signoff`` gatesim
       (random starts and all ones)
   * - R9
     - MBIST started over live traffic zeroed state and translation under the pipeline, issued AXI4 writes of March data and
       left queued work pointing at erased descriptors.
     - serious
     - A start closes the ports and drains the block first, the first start wins, and the clear walk runs after done.
     - ``bench test=mbist_traffic`` (started from AHB-Lite and the TAP in one cycle during traffic, then no burst
       after the drain, one run and the same status on both)
   * - R10
     - The TAP reset was synchronous. With ``tck`` stopped and ``trst_n`` low at power-up, the TAP and its start request
       stayed unknown and MBIST could start by itself.
     - serious
     - The TAP's flops reset asynchronously from ``trst_n`` and stay off the chains. The start is a level request raised only
       by Update-DR (see S6).
     - four-state reset simulation in Icarus with ``tck`` stopped through reset (own script)
   * - R11
     - The IR figure was to be read at the typical corner. At 0.63 V the 35 mW of macros draws 11% more current, and 2.4% at
       typical is about 3.0% at SS at one times the load.
     - serious
     - IR is judged at SS, with a bound of 2.4% at one times the workload, and the workload is shown to be the larger load.
     - ``signoff`` ir at SS, own script comparing the MBIST load with the workload
   * - R12
     - Posts and edge updates take two-cycle lookup slots, so 64-byte segments with posts interleaved fall below 32 bytes a
       cycle.
     - minor
     - The rate is one segment every two cycles while nothing else waits, and 32 bytes a cycle is claimed for whole-beat
       payloads of three beats or more.
     - ``bench test=workload`` (4,096 and 1,460 bytes), ``bench test=small_segments`` (64 bytes with posts)
   * - R13
     - The staging read bus was to cross the translation macros on M5 to M7, but only M6 runs east-west over them.
     - minor
     - The write engine sits west of the translation macros, and only AXI4 signals cross them, on M6.
     - floorplan check in CI (pin layers and sides), global route congestion over the east macros (run record)
   * - S1
     - With ``rcv_nxt`` at 1000 and no buffer, bytes 2000 to 2999 go to an anonymous page. A post for 1000 to 3999 is taken, then
       1000 to 1999 and 3000 to 3999 arrive. The buffer completes with 2000 to 2999 never written into it.
     - serious
     - The state keeps the anonymous high-water mark (``anon_off``). A post that starts below ``rcv_nxt``, below that mark
       or below the ring's last end is refused.
     - ``model/messages.m`` (post floor), ``bench test=post_after_anon``
   * - S2
     - A connection number was closed and opened again. Ranges and queued edge updates of the old connection were still live
       and moved the new connection's edge.
     - serious
     - CLOSE travels through the record queue. Completion clears the range row and flags and cancels queued edge updates
       before CLOSE is acknowledged, and OPEN is issued only after that.
     - ``model/messages.m`` (close and open), ``bench test=close_reopen``
   * - S3
     - No port reported the written in-order edge. A peer that waits for an acknowledgement stalled whenever the bytes in
       flight did not fill a buffer.
     - serious
     - An EDGE completion (status 2) reports the written edge whenever it advances, merged per connection while the port is
       busy.
     - ``model/messages.m`` (no report ahead of written bytes, none backwards), ``bench test=edge_report``
   * - S4
     - MBIST started while a segment was part received. The checksum, taken on the stream, passed, while the beats staged
       before the start held the test's zeros, so zeros were written to the buffer.
     - serious
     - The part-received segment is marked bad and dropped at its ``seg_tlast``. The drain also places complete segments
       waiting in staging before the test.
     - ``bench test=mbist_mid_segment``
   * - S5
     - A post to a full ring had no stated outcome, so the buffer could vanish without ever being returned.
     - serious
     - The post is taken and returned as REFUSED. A page post to a full page queue is treated the same way.
     - ``bench test=full_ring`` (ring and page queue)
   * - S6
     - The TAP's MBIST start toggle could start a run after a reset, because a reset of either side changed the value that
       the other side compared.
     - serious
     - A 4-phase level handshake. The ``clk`` side starts on the rising edge of the synchronized request, and its
       previous-value flop follows that request during core reset.
     - four-state reset simulation (own script), ``bench test=tap_reset`` (``trst_n`` and ``rst_n`` with a request
       pending start no run)
