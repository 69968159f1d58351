Receive placement engine design plan
====================================

``rpe`` writes the payload of received TCP segments straight into buffers that the application has posted in host memory.
A segment arrives from the TCP parser with its connection, sequence number, length and the partial checksum of its headers.
We check the checksum while the payload is staged on chip, look the connection up, cut the segment at buffer and 4 KB page
edges, translate each piece's IO page to a host page and write the bytes with 256-bit AXI4 bursts. A buffer is completed
once every byte in it has been written and acknowledged, in stream order. Bytes that fall in no posted buffer go to an
anonymous page, which is completed as soon as it is written. This is the direct placement scheme of the NPEngine paper
(sections 2.2 and 2.3), with one copy into host memory and checksum, connection state and data copy overlapped.

One instance serves one 200G port and 256 connections. It runs at 1.0625 GHz (941 ps), places 32 bytes a cycle (272 Gb/s)
and looks up one segment every four cycles with ``LOOKUP_COMPARATORS`` = 4, the built setting (every two cycles at 8). The
chip has two instances. What is seen at the ports and registers is specified in the interface specification, and this plan
describes how the block does it and derives its sizes and margins.


Names
-----

These names are used by the specification's locked limits and do not change.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - name
   * - level and top module
     - ``rpe``, one flat level, no hardened partition
   * - clocks (ports and SDC names)
     - ``clk`` 1.0625 GHz, ``hclk`` 500 MHz, ``tck`` 50 MHz, asynchronous to each other
   * - resets
     - ``rst_n``, ``hresetn``, ``trst_n``, active low
   * - modes
     - ``func``, ``shift``, ``capture``, ``mbist``
   * - sizing parameter
     - ``LOOKUP_COMPARATORS``, 4 to 8, planned 8
   * - sign-off files
     - ``signoff/rpe.toml``, which includes ``signoff/rpe.limits.toml``
   * - bench figures
     - ``FIGURE placed_bytes_per_kcycle`` (workload run), ``FIGURE mbist_cycles``, ``FIGURE lookup_to_aw_cycles``
       (uncontended run only)


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 24 42 10 10

   * - unit
     - module
     - job
     - macros
     - cells (plan)
   * - intake
     - ``rpe_intake``
     - accept beats, sum 16 one's-complement words a beat, check framing, write staging, queue a segment record at ``tlast``
     -
     - 3k
   * - staging
     - ``rpe_staging``
     - 512-beat ring, even beats in bank 0 and odd beats in bank 1
     - 4 × 256x128
     - 1k
   * - lookup
     - ``rpe_lookup``
     - command pipeline for segments, posts, edge updates and core commands, compare against eight descriptors, state bypass
     - 256x64, 4 × 256x128
     - 9k
   * - split
     - ``rpe_split``
     - cut at buffer and page edges, take anonymous pages, emit records
     -
     - 4k
   * - translation
     - ``rpe_translate``
     - IO page to host page, translation commands
     - 2 × 2048x39
     - 1k
   * - write engine
     - ``rpe_write``
     - staging read, byte alignment, AW, W and B channels, retire records in order
     -
     - 8k
   * - completion
     - ``rpe_complete``
     - range table, edge updates, edge reports, completion port
     - 256x128
     - 4k
   * - registers
     - ``rpe_regs``, ``rpe_command``
     - AHB-Lite slave and registers (``hclk``), command dispatch and counters (``clk``), handshakes
     -
     - 3k
   * - MBIST
     - ``rpe_mbist``, ``rpe_mbist_collar``
     - drain, March C- on all twelve macros at once, clear walk
     -
     - 9k
   * - TAP
     - ``rpe_tap``
     - controller, instruction and data registers
     -
     - 1k

Each macro sits in its own wrapper (``rpe_sram_256x128``, ``rpe_sram_256x64``, ``rpe_sram_2048x39``) with its BIST collar,
and the macro instance is named ``u_ram`` inside it so that the flow finds macros by query. Clock gates (``rpe_clock_gate``
around ``ICGx1_ASAP7_75t_R``, test enable from ``scan_en``), synchronizers (``rpe_sync``) and reset synchronizers
(``rpe_reset_sync``) are also behind wrappers.

Parameter choice
~~~~~~~~~~~~~~~~

The plan estimated about 43,000 cells before scan, which would have met the planned 50,000 at ``LOOKUP_COMPARATORS`` = 8.
The first synthesis of the full design gave more:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ``LOOKUP_COMPARATORS``
     - cells after synthesis
   * - 8
     - 87,651
   * - 4
     - 86,083
   * - plan
     - 50,000

We build with 4, which is nearer the planned count, so a segment takes a four-cycle lookup slot. The comparators account for
only about 1,600 cells. The rest of the excess over 50,000 comes from the queues (segment records, jobs, retirement, edge
reports and updates, W beats) and from the 256-bit datapaths of intake, staging read, byte alignment and the AXI4 write
port. The standard cells of the first synthesis take 11,057 um² against the 7,000 um² of the plan, so the outline is set at
RTL freeze from the measured area (see Area and outline).


Data path
---------

Intake and staging
~~~~~~~~~~~~~~~~~~

The intake accepts one 32-byte beat a cycle and adds its sixteen big-endian words into the segment's one's-complement sum.
It writes every beat into the staging ring, beat b in bank b mod 2 at word (b/2) mod 256, and each bank is a low and a high
256x128 macro. At ``tlast`` it checks the length and the folded sum. A good segment enters the segment record queue (8
entries) with its connection, sequence number, length and first beat. A bad one is dropped and the write pointer rewinds.
A frame that reaches ceil(len/32) beats without ``tlast`` is marked bad there, and its further beats are discarded one by
one without being staged, so a frame longer than the 512-beat ring cannot hold ``seg_tready`` low.
The intake and the write engine each take one bank a cycle. When both want the same bank the intake wins and the reader
slips one cycle, after which they alternate.

Lookup
~~~~~~

The state macro (one 64-bit word a connection) and the four descriptor macros (eight 64-bit descriptors a connection,
descriptor i in macro i/2, bits 63:0 for even i and 127:64 for odd i) are single-ported and have no write mask. Every lookup
command reads its connection's state and whole ring and writes them back. Reads fall on even cycles and writes on odd ones.

At the built ``LOOKUP_COMPARATORS`` = 4 every command takes a four-cycle slot. The macro words are registered before any
logic, the ring is compared in two passes of four slots from registered operands, and the next command is selected in the
cycle in which the current one is classified. A command's write therefore lands one cycle after the next command's read,
and the next command takes the whole state word, and any descriptor word just written, from the command ahead through a
one-deep bypass.

.. list-table:: Two commands of one connection in adjacent slots, ``LOOKUP_COMPARATORS`` = 4
   :header-rows: 1
   :widths: 10 45 45

   * - cycle
     - command A
     - command B
   * - 0
     - select, read state and descriptor macros
     -
   * - 1
     - macro words registered, descriptor bypass applied
     -
   * - 2
     - state bypass applied, receive pointer arithmetic, compare slots 0 to 3
     -
   * - 3
     - compare slots 4 to 7, order flags, post floor terms
     -
   * - 4
     - classify, reserve pages, push the job
     - select, read (returns the old words)
   * - 5
     - write state and descriptor words
     - macro words registered, A's descriptor words taken from the bypass
   * - 6
     -
     - A's state word taken from the bypass, compare slots 0 to 3
   * - 7
     -
     - compare slots 4 to 7
   * - 8
     -
     - classify, next command selected
   * - 9
     -
     - write

The two bypasses act in different cycles. Only a post writes descriptor words, and a post has decided before the next
command's words are registered, so its descriptor words are applied there. The state word is applied one cycle later,
because an edge update decides in cycle 5. An edge update compares against its new edge in cycles 3 and 4, decides in
cycle 5 and writes in cycle 7, which is still before the read of the command after next.

At ``LOOKUP_COMPARATORS`` = 8 the macro words feed the compare directly and the slot is two cycles: read in cycle 0,
bypass and compare in cycle 1, classify in cycle 2 while the next command is read, and write in cycle 3. Both bypasses are
applied in the next command's cycle 1. An edge update compares one step later and takes four cycles.

Priority goes to a core command, then an edge update, and posts and segments alternate when both wait. A CLOSE waits until
the segments and posts queued ahead of it have been looked up, and lets other commands pass meanwhile. A command is admitted
only when the two-deep job queue to the split has room for its one job, counting the job of the command still in the
pipeline, so an admitted command never stalls. The split turns a job into records and may itself stall on the record
stream, but completion never waits on the lookup, so that stream always drains.

Posts, edge updates and core commands take slots too, so segments run at the full rate only while nothing else waits.

Split, translation and write engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The split turns each command's job into records, one a cycle, in lookup order: the segment's pieces, then one EDGE record,
then its buffer completions. A piece is at most 4,096 bytes and never crosses a 4 KB IO page. Translation reads
``{valid, host_page[37:0]}`` for the piece's IO page (bit 11 selects the macro, bits 10:0 address it). The write engine issues
one INCR burst a piece on a single AXI ID, reads the piece's beats from staging, shifts them to the host byte lane and sends
one W beat a cycle through a four-entry W buffer whose oldest entry is on the port. Lanes whose strobe is 0 are not
cleared. Records retire in issue order: a piece when its response arrives, other records when everything ahead has
retired. A segment's staging beats are freed when its last record has read them.

Completion
~~~~~~~~~~

Completion takes retired records in order. It keeps four out-of-order ranges a connection in the range table (the low 16 bits
of each start and end, so a window of 32 KB above the edge), sends edge updates with the whole 32-bit edge to the lookup
through a 4-entry queue, merges edge reports of up to 4 connections, and drives the completion port from a 4-entry queue of buffer, page and refusal
completions. A retired buffer piece with an error sets its connection's error flag, and every later buffer of that
connection completes as ABORTED until CLOSE, ``rst_n`` or the end of an MBIST run clears the flag.

Retired records enter completion through a two-entry input stage, so its ready to the write engine comes from a
register. A record's kind and its connection compares against the edge report buffer and the job in the range pipeline
are registered before the record is judged. This costs one cycle between a write response and the completion that it
allows. The idle-time scan reads one connection's pending flag a cycle into a register and issues the update from that
register in a later cycle.

An update's high half comes from the edge of the EDGE record that posts it, plus one where the range end's low half wrapped.
While an update is pending, the start field of slot 0, which holds the range at the edge, keeps the high half of that range's
end instead, and the scan takes it from there. That start is needed only as at or below the edge, so while the pending flag
is set the range pipeline reads it as the end minus 32 KB, which always is.

The completion port is driven from a two-entry stage of registers with a read pointer, so ``cpl_ready`` only moves the
pointer and the stage's fill state, and the report buffer and the queue pop on a registered ready. A report enters a busy
stage only if ``cpl_ready`` was high in the cycle before, which keeps a held port from collecting more than two reports.
No cycle is added between a completion's selection and ``cpl_valid``.


Ownership and order
-------------------

#. Only the lookup writes connection state and descriptors. A state word holds ``rcv_nxt`` (32 bits), the ring head (3) and
   count (4), the open flag, ``anon_off`` (16) and 8 spare bits. A descriptor holds its start sequence number (32 bits),
   length (16) and IO address bits 23 to 8 (16). The ring is in stream order, without overlap, with gaps allowed.
#. Segments with a bad checksum or framing are dropped at intake and never looked up. The lookup drops a segment of a closed
   connection, a duplicate (no byte at or above ``rcv_nxt``), a segment that ends more than 32 KB above ``rcv_nxt``, and a
   segment for which too few anonymous pages are free. Every drop at the lookup leaves one RELEASE record, which frees the staging beats in
   order with the other records.
#. The write engine uses one AXI ID, so responses return in issue order. Pieces, EDGE records, buffer completions, refusals,
   CLOSE records and releases enter one ordered record queue in lookup order, and completion acts on a record only after the
   write responses of every record ahead of it.
#. A buffer is popped when ``rcv_nxt`` reaches its end. The records of one command leave as its pieces, then its EDGE record,
   then its pops, so a buffer's completion follows every piece of every command looked up before the pop and every piece of
   the popping command itself. The application never receives a buffer with a write still in flight.
#. Out-of-order bytes are placed at once and their range travels in the EDGE record, with the connection's new edge. When the
   written edge reaches a range, completion merges it and sends an edge update to the lookup. The lookup applies it only if
   its edge is above ``rcv_nxt`` in sequence space, pops what it passes and returns it as an EDGE record with the new edge, so completion checks its ranges again against that edge.
   A range that finds no slot is dropped, since its bytes are in place and the retransmission rewrites them before the buffer
   completes. An EDGE record that advances the edge becomes an edge report on the completion port (status EDGE), merged per
   connection while the port is busy, so a peer that acknowledges on the written edge never waits for a buffer to fill.
#. Completion never waits on the lookup. An edge update that cannot be queued is flagged as pending in the connection's flops
   and sent from an idle-time scan of the flags. A connection has at most one update, outstanding or pending. An EDGE record
   from an update clears the outstanding flag, and an EDGE record that finds no range straddling its edge clears the pending
   flag. The lookup admits a command only when the job queue to the split has room for its job.
#. Bytes in no posted buffer take a page from a 32-entry page queue, one page a piece, completed after their write response.
   The lookup reserves every page that a segment needs before it writes state, and with too few free it drops the whole
   segment with no state change, so its retransmission is accepted later. ``anon_off`` keeps the end of the furthest
   anonymous byte above ``rcv_nxt``. A buffer post is refused when it starts below ``rcv_nxt``, below that mark, or below the
   end of the ring's last buffer, so no buffer can complete with bytes that went to a page. A post to a full ring and a page
   post to a full queue are refused too.
#. CLOSE is a lookup command. It is looked up only after every segment whose ``tlast`` was taken before the CLOSE reached the
   lookup, and every post then queued. It pops every buffer as ABORTED and sends a CLOSE record through the record queue.
   Completion takes that record only when its completion port is empty, drops the connection's waiting edge report, clears
   the range row, the pending, outstanding and error flags and any queued edge update of the connection, and only then
   acknowledges the command. Software issues OPEN for a connection number only after its CLOSE has finished, and the parser
   and software send nothing for the connection in between, so nothing of the old connection can act on the new one or leave
   after the CLOSE.
#. After ``rst_n`` and after every MBIST run, a clear walk closes all 256 state words, empties the range rows and clears every
   translation valid bit (2,048 cycles, both translation macros at once, through the collars). The page queue is emptied.
   ``seg_tready``, ``post_ready`` and core commands stay inactive until the walk ends. The AXI4 slave must be reset with
   ``rst_n``, since a burst cannot be finished across a reset.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 22 8 46

   * - use
     - macro
     - count
     - organisation
   * - staging banks 0 and 1
     - ``fakeram_256x128``
     - 4
     - two banks of 256 × 256 bits
   * - connection state
     - ``fakeram_256x64``
     - 1
     - one word a connection
   * - descriptor ring
     - ``fakeram_256x128``
     - 4
     - eight 64-bit descriptors a connection, read in one access
   * - translation
     - ``fakeram7_2048x39``
     - 2
     - 4,096 entries of a valid bit and a 38-bit host page
   * - range table
     - ``fakeram_256x128``
     - 1
     - four ranges a connection

The abstracts give 16.72 × 84 um (256x128), 16.72 × 42 um (256x64) and 20.33 × 166.6 um (2048x39), with all signal pins on
one long edge in M4 and obstructions on M1 to M4 only. The Liberty views are typical only (0.7 V, 25 C) and give a
clock-to-output of 218 ps and a setup and hold of 50 ps. Every figure below that rests on these views is an estimate.

The kit's behavioural models OR each write into the old word. We simulate the macros with our own models, whose writes
replace the word, and name them to sign-off as the macros' models. A test writes ones and then zeros to one address and reads
zeros back.


Clocks, resets and modes
------------------------

``clk`` runs the data path, the command side of the registers, the counters, MBIST and the clear walk. ``hclk`` runs the
AHB-Lite slave and its registers, and ``tck`` the TAP. They are asynchronous to each other.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 30 70

   * - crossing
     - scheme
   * - core commands, ``hclk`` to ``clk``
     - 4-phase request and acknowledge, each level through ``rpe_sync``. Opcode and arguments are held in ``hclk`` while the
       request is high. The result is held in ``clk`` while the acknowledge is high and after it falls until the next command
       starts, so ``rst_n``, which clears the acknowledge, leaves it for a reader that still sees the acknowledge.
   * - MBIST start, ``tck`` to ``clk``
     - 4-phase level request and acknowledge. Update-DR raises the request, which falls when the synchronized acknowledge is
       seen. The ``clk`` side starts a run on the rising edge of its synchronized request only. The flop that holds the
       previous value follows the synchronized request while the core is in reset, so no edge is seen at release.
   * - MBIST start, ``hclk`` to ``clk``
     - its own handshake of the same kind
   * - MBIST status to ``hclk`` and ``tck``
     - busy and done each through ``rpe_sync``, then a filter that passes the pair only once it has read the same on two
       edges, so a reader sees the change of one ``clk`` edge whole. The fail bits are set before done rises and held through
       ``rst_n`` until the clear step of the next run, at least 128 cycles after done falls. Each reader takes them into its
       own register while its synchronized done is 1 and shows them only with its filtered done.
   * - ``core_ready`` and command status to ``hclk``
     - through ``rpe_sync``. STATUS hides core ready while MBIST is busy, since the core clears it only after the drain.

Only ``rst_n`` has a reset synchronizer (``rpe_reset_sync``). The synchronized reset is distributed as twelve registered
copies, one for each ``clk`` unit (intake, staging, lookup, split, translation, write engine, completion, command side and
MBIST) and one each for the port gating of the intake, write engine and completion, so no single die-wide reset tree is
needed. The synchronizer and every copy are cleared by the pin, so every copy asserts at once with ``rst_n``, and all of
them release on the same edge, the third rising edge of ``clk`` after the pin rises. The copies are kept through synthesis
so that they are not merged. ASAP7 has no scan flop with an asynchronous reset, so the ``clk`` flops reset synchronously
from their unit's copy, and the port copies force the ready and valid outputs low at once. Under ``test_mode`` every copy
follows the pin, so capture controls it.

The ``hclk`` flops reset synchronously from the ``hresetn`` pin itself. AHB-Lite releases HRESETn synchronously to HCLK, so
the pin is timed as an ``hclk`` input with the AHB-Lite budget, and the slave answers a transfer in the first cycle after the
release, which a synchronizer would have lost. ``test_mode`` does not touch it. The flops that carry the core's state into
``hclk`` are left out of it: the synchronizers, the MBIST busy and done filter and views, and the fail bits. They hold the
core's state through ``hresetn``, so the first read after it shows that state.

``tck`` may be stopped while ``trst_n`` is low, so the TAP's flops and the ``tck`` side of its crossings reset asynchronously
from ``trst_n`` and stay off the chains. A reset of each domain alone and the first access after it are specified in the
interface specification, section Resets.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 12 12 12 10 12 30

   * - mode
     - ``clk``
     - ``hclk``
     - ``tck``
     - ``scan_en``
     - ``test_mode``
     - purpose
   * - func
     - 0.941 ns
     - 2 ns
     - 20 ns
     - 0
     - 0
     - every functional path
   * - shift
     - 10 ns
     - 10 ns
     - 20 ns
     - 1
     - 1
     - chains and lockup latches, hold across the tree
   * - capture
     - 0.941 ns
     - 2 ns
     - 20 ns
     - 0
     - 1
     - at-speed capture
   * - mbist
     - 0.941 ns
     - 2 ns
     - 20 ns
     - 0
     - 0
     - collars selected by case analysis on their select

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. Sign-off applies 5% derates, early and late, to cells and
nets, and 10% to the macros, whose views are typical only.


Timing budgets
--------------

Receive pointer path
~~~~~~~~~~~~~~~~~~~~

A connection's new ``rcv_nxt`` must feed its next segment in the following cycle. The path starts at the state macro's clock
pin (or the bypass register), goes through the 32-bit compare and add and then the bypass select, and ends at a register.
The differences are formed from the macro word and from the bypass word alike and selected afterwards, which keeps the
bypass select off the carry chains. It is the one single-cycle path that the architecture fixes, so the lookup logic sits
beside the state macro. The budget below is that of ``LOOKUP_COMPARATORS`` = 8. At 4 the macro words are registered first,
so the path starts at a flop and the macro's clock-to-output has a cycle of its own.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - period
     - 941.0
   * - setup uncertainty, 3%
     - −28.2
   * - macro clock-to-output, 218 ps with 10% derate (estimate)
     - −239.8
   * - left for select, compare and add, wire and register setup, derated
     - 673.0
   * - the same as library delay, 673.0 / 1.05
     - 641.0

In the kit's slow LVT Liberty a two-input gate with a few fF of load and 20 to 40 ps input slew takes about 30 ps, and the
scan flop's setup is about 30 ps. The expected use, as library delay, is then:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage (estimate)
     - ps
   * - 32-bit compare and add, parallel prefix, about 9 levels
     - 290
   * - bypass select on a registered select, with its buffering, 2 levels
     - 60
   * - result select into the register, 2 levels
     - 60
   * - scan flop setup
     - 35
   * - total
     - 445
   * - left for wire and the clock branches below their common point
     - 196

The margin holds only if the eight descriptor compares of the same cycle start from the segment's own sequence numbers and
not from the selected ``rcv_nxt``, and if the state macro and the receive pointer registers share a leaf of the clock tree.
The figure at the slow corner with extracted parasitics is the one that counts.

Lookup latency
~~~~~~~~~~~~~~

.. list-table:: First piece of a segment, no contention, ``LOOKUP_COMPARATORS`` = 4
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - step
   * - 0
     - lookup command selected, state and descriptor macros read
   * - 1
     - macro words registered (240 ps after the edge with derate), descriptor bypass
   * - 2
     - state bypass, receive pointer arithmetic, compare slots 0 to 3
   * - 3
     - compare slots 4 to 7, order flags
   * - 4
     - classify (duplicate, in order, out of order, anonymous), reserve anonymous pages, push the job
   * - 5
     - state and descriptor write, the split takes the job
   * - 6
     - first piece cut
   * - 7
     - translation macro read
   * - 8
     - host page registered
   * - 9
     - the write engine takes the piece, AXI address formed
   * - 10
     - ``axi_awvalid`` from a register

The budget is 10 cycles from cycle 0 to ``axi_awvalid``, and at 4 the schedule uses all of them, so a stage can be added on
this path only if one is taken out elsewhere. At 8 the lookup has no macro word register and a single compare pass, so the
job is pushed in cycle 2 and the path takes 8 cycles. ``FIGURE lookup_to_aw_cycles`` measures it in an uncontended run.
The RTL gives:

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - interval
     - cycles
     - source
   * - ``tlast`` transfer to lookup selection
     - 4 or 5
     - 4 when the transfer falls in a selection cycle, 5 otherwise
   * - lookup selection to ``axi_awvalid``, ``LOOKUP_COMPARATORS`` = 4
     - 10
     - latency run
   * - lookup selection to ``axi_awvalid``, ``LOOKUP_COMPARATORS`` = 8
     - 8
     - latency run

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers. The time left inside is the period less the outside delay and
the setup uncertainty. Port registers may sit up to 5% of the period (47 ps) from the mean, and that comes from the same
figure.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 12 12 12 20

   * - group
     - clock
     - period (ps)
     - outside (ps)
     - uncertainty (ps)
     - inside (ps)
     - inside, far port register (ps)
   * - ``seg_*`` in and out
     - ``clk``
     - 941
     - 330
     - 28
     - 583
     - 536
   * - ``post_*``, ``cpl_*``
     - ``clk``
     - 941
     - 420
     - 28
     - 493
     - 446
   * - ``axi_*``
     - ``clk``
     - 941
     - 515
     - 28
     - 398
     - 351
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 2,000
     - 900
     - 60
     - 1,040
     -
   * - ``tms``, ``tdi``
     - ``tck``
     - 20,000
     - 6,000 (30%)
     - 600
     - 13,400
     -
   * - ``tdo`` (falling edge)
     - ``tck``
     - 10,000 (half)
     - 6,000 (30%)
     - 600
     - 3,400
     -
   * - ``scan_in``, ``scan_out``
     - shift
     - 10,000
     - 3,000 (30%)
     - 300
     - 6,700
     -

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF, with minimum delays of 0. The AXI4 group is the
tightest and its pins are across the translation macros from the write engine, so its outputs are driven from registers
placed beside the east macros. The AW outputs come straight from registers. The W outputs come from the four-entry W
buffer through a 4-to-1 select, whose one-hot read pointer is registered in one copy for each 32-bit group. ``axi_awready``
drives a skid stage and ``axi_wready`` the W buffer's read pointers, count and valid, never the 256-bit data path.
``scan_en`` and ``test_mode`` are held by case analysis.

Throughput
~~~~~~~~~~

32 bytes at 1.0625 GHz is 272 Gb/s, 36% above the 200G line rate (23.5 bytes a cycle). Every segment starts a new beat, so the
full rate needs payloads of whole beats and 32-byte aligned buffers. A 4,096-byte segment is 128 beats and needs one lookup
slot in 128 cycles. The goal of 32,000 placed bytes a kilocycle leaves no room for a bubble: one lost cycle a segment gives
31,752. The write engine must therefore send W beats back to back across pieces and segments, with the next AW issued under
the current burst. A 1,460-byte segment takes 46 beats, so that run gives at most 31,739 and is reported beside the goal.
Small segments share lookup slots with posts and edge updates. 32 bytes a cycle is claimed only while nothing else waits,
for payloads of four beats or more at ``LOOKUP_COMPARATORS`` = 4 (four-cycle slots) and of three beats or more at 8. The
run of 64-byte segments with a post after every eighth is set by the lookup: eight segments (512 bytes) and one post take
nine four-cycle slots, 36 cycles, which is 14,222 bytes a kilocycle. The run measures 14,222 and the figure is reported only.


Test
----

Scan
~~~~

There are 16 chains whose lengths differ by at most 1%, stitched by location after placement by our own odb script, since the
flow's scan insertion fails on ASAP7. Flops are swapped to SDFH, which has only QN, so chains invert and the shift test
expects the inversion parity of each chain. A lockup latch is placed wherever a chain changes clock, and chains are ordered so
that each changes clock at most once. The TAP and the reset synchronizers stay off the chains. ``scan_in`` and ``scan_out``
are ports in the RTL, with ``scan_out`` driven low until stitching. For F scan flops each chain holds about F/16, and a
pattern shifts in F/16 cycles of 10 ns. For example, 10,000 flops would give chains of 625 flops, 6.25 us a pattern and a
spread of at most 6 flops. F is measured after synthesis. Scan wiring
must stay under 4% of routed signal wire. We hold the chains to it, which is the wiring that stitching adds: nets that
serve only chain pins count whole, and functional nets that also feed a chain count for the branches that serve the chain
alone. The scan enable tree, a static net buffered like a reset, is reported on its own and not counted. On r18 the chains
took 2.50% and the enable tree 2.89%, so the two together would exceed 4%.

MBIST
~~~~~

One controller runs March C- on all twelve macros in parallel: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0),
up(r0), ten operations an address. The 256-word macros act on addresses below 256 and wait otherwise, so the 2048-word
macros set the time. Each collar keeps a sticky fail bit. Either the TAP or AHB-Lite can start a run, and the first start
wins. A start closes the segment and post ports, marks a part-received segment bad and waits until the segment queue, lookup,
split, write engine and completion are empty, with busy set meanwhile. After done the clear walk runs.

.. list-table:: ``FIGURE mbist_cycles``, from the start reaching ``clk`` to done
   :header-rows: 1
   :widths: 70 30

   * - part
     - cycles
   * - March C-, 10 operations × 2,048 addresses
     - 20,480
   * - read pipeline at each of the 6 elements, about 2 cycles each
     - about 12
   * - drain with ready ports: up to 512 staged beats, the pipeline and the slave's last responses (estimate)
     - about 600
   * - total
     - about 21,100
   * - limit
     - 25,000
   * - margin
     - about 3,900 (16%)

The drain depends on the AXI4 slave and ``cpl_ready``, so the figure is measured with both ready. A port that holds back
holds the run.

TAP
~~~

The TAP has IDCODE, BYPASS, MBIST control and MBIST status instructions. The instruction map and the chain definition are
hand-off documents.


Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - item
     - count
     - each (um²)
     - total (um²)
   * - ``fakeram_256x128``, 16.72 × 84
     - 9
     - 1,404.5
     - 12,640.3
   * - ``fakeram_256x64``, 16.72 × 42
     - 1
     - 702.2
     - 702.2
   * - ``fakeram7_2048x39``, 20.33 × 166.6
     - 2
     - 3,387.0
     - 6,774.0
   * - macros
     -
     -
     - 20,116.5
   * - standard cells, 50,000 at 0.14 um² (scan flops included)
     -
     -
     - 7,000
   * - total
     -
     -
     - 27,116.5

At 54% starting utilization the core is 27,116.5 / 0.54 = 50,216 um². At 3:2 the width is √(1.5 × 50,216) = 274.5 um and the
height 183.0 um, so we take 274 × 183 um (50,142 um², 54.1%). Macros cover 40% of it, which leaves 30,025 um² for 7,000 um²
of cells, a cell density of 23% before halos and blocked rows. Each further 1,000 um² of cells adds 1,852 um² of core. All of
these figures rest on the macro abstracts and are estimates.

The first synthesis gave 11,057 um² of standard cells, against the 7,000 um² above, so the outline is set at RTL freeze
from the measured area, scan flops included.

RTL freeze
^^^^^^^^^^

The RTL is frozen at commit 07e5ff4. Later RTL changes need a reason from a report, a review or a failing test.

Synthesis of the frozen RTL (run r08) gives 96,139 cells. The floorplan netlist, with the synthesis buffers removed and
every flop swapped for its scan twin, holds 87,348 cells and 13,192.1 um² of standard cells, tap cells aside. With the
macros' 20,116.5 um², 54% starting utilization needs a core of 33,308.6 / 0.54 = 61,683 um², which at 3:2 is
304.2 × 202.8 um. The height is rounded up to 94 rows of 2.16 um, so that rows and M4 tracks line up with the macros on both
core edges.

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - size (um)
     - area (um²)
   * - core
     - 304.56 × 203.04
     - 61,837.9 (53.9% utilization)
   * - die, with 3.24 um east and west and 2.16 um north and south
     - 311.04 × 207.36
     - 64,497.3

Runs up to r09 use the earlier core of 301.32 × 200.88 um, sized from the synthesized area with the flops counted as scan
flops (12,338 um²). On the measured area that core is 55.0% utilized. The tables below still use the planned outline of
274 × 183 um. On the frozen outline every edge is about 11% longer, so every track count grows and every use of tracks falls
by that much.

Placement
~~~~~~~~~

Data flows west to east. Intake and staging are at the west, lookup and split in the middle, translation and the write
engine at the east. Post and completion logic sit under the north edge, and the registers, TAP and MBIST controller along the
south edge.

- Staging: the four 256x128 macros in the west third as two stacked columns flush with the north and south core edges, pins
  facing east, with the intake logic between them and the west pins. Two 84 um macros in 183 um leave a 15 um gap in each
  column.
- Lookup: the four descriptor macros and the state macro in the middle third near the north edge, pins facing the compare
  logic in the channel between them.
- Completion: the range table at the north edge, east of the lookup.
- Translation: the two 2048x39 macros side by side against the east core edge, flush with the south core edge, pins facing
  west, with a channel of at least 10 um in front of each pin edge. The write engine sits just west of them, so the staging
  read bus stays south of the lookup macros, and the AXI4 signals cross the translation macros on M6 to the east pins (M4 is
  inside their obstruction).
- Channels are at least 10 um where pins face. Rows under 14 um next to a macro are blocked, since they get no taps. The 15 um
  gap in the staging columns and the 16.4 um above the translation macros are just above that.

Along the north half of the die the macro groups stand side by side, since the translation macros reach to 166.6 um:

.. list-table:: East-west budget at the north edge (estimate)
   :header-rows: 1
   :widths: 70 30

   * - group
     - um
   * - staging, 2 × 16.72 + 2 channels of 10
     - 53.4
   * - lookup, 5 × 16.72 + a compare channel of about 25 (9k cells, 1,260 um², at 60% over 84 um)
     - 108.6
   * - range table, 16.72 + a channel of 10
     - 26.7
   * - translation, 2 × 20.33 + 2 channels of 10
     - 60.7
   * - total
     - 249.4
   * - left of 274 for the intake logic and spacing between groups
     - 24.6

Pins
~~~~

Pins are on M4 and M6 on the east and west edges and on M5 and M7 on the north and south edges, each group on the stretch of
edge that faces its unit. The track pitches in the ASAP7 technology LEF are 48 nm on M4 and M5 and 64 nm on M6 and M7. Lengths
are those of the core edges, and the die edges are longer by the margin.

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 20 16

   * - edge
     - groups
     - tracks on the stretch
     - pins
     - use of tracks
   * - west, 183 um
     - ``seg_*``
     - M4 3,812, M6 2,859
     - 329
     - 4.9%
   * - east, 183 um
     - ``axi_*``
     - M6 2,603 over the 166.6 um of translation macros (M4 blocked), M4 341 and M6 256 above them
     - 355
     - 13.6% of the M6 tracks over the macros
   * - north, 274 um
     - ``post_*``, ``cpl_*``
     - M5 5,708, M7 4,281 (middle third facing the lookup: M5 1,902, M7 1,427)
     - 152
     - 1.5% (4.6% in the middle third)
   * - south, 274 um
     - ``ahb_*``, TAP, scan, clocks, resets, test controls
     - M5 5,708, M7 4,281
     - 133
     - 1.3%

The east edge is the one to watch. Its 355 pins at one per 0.47 um use every seventh M6 track over the translation macros, and
the same M6 tracks also carry the AXI4 wires across the macros and the power straps. ``clk`` enters on the south edge at its
west end, where the chip's clock spine ends beside the MAC. ``rst_n``, ``hclk``, ``hresetn``, ``tck`` and ``trst_n`` are on
the south edge too.


Clock tree
----------

The clock enters at the southwest corner, and the farthest sinks, the write engine and translation macros, are up to
274 + 183 = 457 um away. Insertion delay must stay under 350 ps and skew under 80 ps at every corner, and the port registers
within 5% of the period (47 ps) of the mean.

- A trunk of three SLVT ``BUFx24`` runs from the entry to the centre of the core: one buffer at the pin, so that the port
  drives no long wire, one in the middle row between the staging banks, and one at the centre. Every clock net above the
  leaves, the trunk among them, is routed on M6 and M7. The width tables of M6 and M7 allow 32 nm and then 160 nm, so the
  trunk is drawn 160 nm wide there, with the 72 nm spacing that such a wire needs, and at twice the minimum spacing on M4
  and M5. On r08's placement the wide trunk reaches the centre at 106.6 ps at SS instead of 139.5 ps with minimum-width
  wires (global-route estimate). Sign-off's extraction does not see that width: its rules hold one width a layer, and in
  r14's SPEF a straight 72.7 um M6 segment of the trunk has 865.6 ohm, 11.9 ohm/um, which is the minimum-width wire's
  value; the net's 21.0 fF over about 130 um is near the minimum-width wire's capacitance too. At sign-off the wide trunk is therefore timed as a narrow one,
  and the trunk's delay is cut by fewer buffers, not by wider wires (see the timing ECO below). The flow closure builds the
  trunk with the first two buffers only, and the tree's root buffer at the centre is fed from the second over a net that
  takes the trunk's wide rule after the tree is built (from r21; r20 left it on the tree builder's root rule), section
  Closure in the flow.
- The tree of ``clk`` grows from the end of the trunk with SLVT ``BUFx16f`` and ``BUFx12``, in clusters of up to 50
  registers within 50 um and with at least 100 um between buffers along a branch, so that four buffers stand between the
  trunk and a register. With clusters of 30 and the tree builder's default spacing there were eight, and the insertion
  delay at SS reached 412 ps at the registers alone (r05, placement estimate). The trees of ``hclk`` and ``tck`` start at
  their pins.
- A leaf whose registers are strung out along a channel ends in a long wire. On r08's tree the last register of such a
  leaf arrived 25 ps after its buffer with a slew of 89 ps at SS. After the tree is built, each leaf whose worst clock-pin
  slew at SS is over the limit first gets the largest clock buffer and is then cut in two along the longer side of its
  registers' box, with a copy of its buffer, on the same input net, driving the second half. A branch net feeds one such
  copy at most.
- Only the nets above the leaves are routed on M6 and M7; a leaf net runs among the registers' signal wires on the lower
  layers. Up to r11 the leaves were judged on an M6 wire estimate from 45 ps at SS, which read leaf wires short: on r11's
  routed and extracted tree, 166 register clock pins on six leaves had more than the 60 ps of clock slew allowed at TT
  (93.2 ps at worst, behind 30.5 ps of wire from a ``BUFx24`` whose own output slew was 14 ps), where the estimate had read
  60.3 ps at worst. r13 judged the leaves as M2 and M3 wires, from 55 ps at SS (r11's slews at SS were those at TT to
  within 5%), which did not help: read on r13's tree, the placement estimate's clock-pin slews hardly depend on the wire's
  resistance (worst 60.2 ps with M6 wires, 61.4 ps with M2 and M3, 63.2 ps with M2; 69, 52 and 53 pins over 55 ps), so it
  does not show the part of the slew that the wire adds, and r13 cut fewer leaves (3) than r11 (6). The leaves are judged
  on extracted parasitics by the timing ECO.
- The SRAM clock pins are taken off the clock net before the tree is built, so that the tree builder gives them no macro
  tree of their own. Each macro then gets a buffer of its own beside its clock pin, a copy of the nearest leaf buffer fed
  from the same net, so the macro is clocked at the level of the registers around it. A net that feeds leaves takes one
  such buffer at most. Hung directly on a leaf net, the far macro pins arrived up to 45 ps after the leaf's registers.
  Where the pin faces a channel without rows, legalization moves the buffer to the nearest row beyond the next macro:
  r11 put descriptor 3's 31 um from its pin, which arrived last of all sinks (352.4 ps at SS). From r13 on, a buffer that
  ends more than 10 um from its pin after the repair step's legalization becomes a ``BUFx24``.
- The timing ECO (``make eco``) mends the routed tree before it repairs timing, with the same two edits on the extracted
  parasitics: each leaf whose worst register clock pin sees more than 55 ps at SS is cut in two, both halves on new nets,
  and an SRAM clock buffer more than 10 um from its pin becomes a ``BUFx24``.

Flops are LVT. The clock buffers are SLVT because, on the placement estimate at the slow corner, an LVT tree of this depth
with a four-stage trunk reached 556 to 665 ps (1st to 99th percentile of the registers), against 430 ps at most for the SLVT
tree (run r05, before routing). SLVT is otherwise used only by repair and is capped at 28% of instances.

Timing ECO
----------

The last stage, ``make eco``, works on the routed database with sign-off's extracted parasitics (``ECO_SPEF``) in a flow
variant of its own (``eco``), on which the hold round below starts:

#. It mends the clock tree as described above (far SRAM clock buffers, slow leaves cut in two), and takes out the trunk's
   last buffer where the tree builder's root buffer stands beside it. The trunk ends at the centre of the core, and the
   tree builder puts its ``BUFx16f`` root there too: on r13 the last trunk ``BUFx24`` stood 12 um from the root and
   drove 4.3 fF, two buffers in a row that took 57.6 ps at SS on r14's extracted parasitics. Fed straight from the
   trunk's second net, the root took every sink of ``clk`` 27.6 ps earlier at SS on r14's placement with that net
   estimated (latest sink 361.5 to 333.9 ps), with the skew unchanged. The new net has the default rule: with the
   trunk's 160 nm rule (r16) it found no straight path among the routed wires and came out 221.6 um long against 169.3
   um before, and the root was later than with the buffer. The flow's own tree step still builds the third trunk buffer;
   the layout of ``make finish`` keeps it.
#. It reroutes the nets at the pins that the ECO's detailed routing found without access (DRT-1231) on this layout,
   listed in ``flow/eco_access_pins.txt``, with the changed nets; a pin that a later attempt names is added for a retry.
#. It gives each output port whose driver is neither a buffer nor a tie cell a buffer of its own. The scan chains are
   stitched after the flow has buffered the ports, so a chain's last flop can drive its ``scan_out`` port on a net that
   also feeds logic; r14 had three such ports.
#. It repairs slew and capacitance, then setup to a 10 ps margin (sizing, then buffering, then SLVT), then hold to a
   10 ps margin, and then sizes gates for setup once more and repairs hold again: on r14 the hold buffers took setup from
   +10.5 to +0.7 ps on the estimate, and sign-off read -1.8 ps at one input path.
#. Only new and resized cells move in legalization.
#. The wires of every net whose pins changed or whose cells moved are destroyed and routed again. The other nets of the
   clock tree keep their wires. r16 also routed again every net with a non-default rule (trunk and the trees' roots):
   that removed r14's three M6 spacing markers beside the wide trunk wire, but among the finished signal wires those
   nets went round and partly onto M2 to M5 (the root net 296.8 um with 66.5 um below M6, against 287.0 and 24.8 um),
   and the latest clock sink arrived at 443.1 ps at SS against r14's 366.3 ps. The repair had timed them with their old
   wires' parasitics and could not see it.

A second round, ``make eco-hold`` (flow variant ``eco_hold``, which ``make signoff`` and ``make handoff`` take), starts
from the timing ECO's routed layout with that layout's extracted parasitics and repairs hold alone to a 5 ps margin, with
the same legalization and rerouting. It exists because the timing ECO's repair times its changed nets on placement
estimates: on r17 sign-off found one scan input 1.7 ps short of hold at FF.

On r14 (the ECO on r13) sign-off met hold in every mode and corner, every clock pin's slew (57.5 ps at TT) and every data
slew, with setup 1.8 ps short at one endpoint. r16's sign-off, with the clock roots routed again, missed setup by 24.3 ps
and hold by 49.2 ps at FF; the worst hold path's capture clock runs through the root net and a branch net that were
routed again (record r16).

r17, with the tree's wires kept, met setup (+12.0 ps), every clock and electrical check, and the insertion target (340.7
ps at SS against r14's 366.3 ps), and left one scan input 1.7 ps short of hold at FF. r18, the hold round on r17, added
121 hold buffers and is signed off: ``make signoff`` gives SIGNOFF PASS with setup +4.7 ps at SS and hold +4.8 ps at FF
(records r17 and r18).

Closure in the flow
-------------------

Release 1.0 builds a layout that misses timing after detailed routing (setup -12.2 ps on 11 endpoints, hold -30.5 ps on
440, 55 slew misses, on r13's and r19's extraction), and closes it in two ECO rounds, each of which routes the whole
block again. ``make CLOSURE=flow`` keeps the stages up to placement and closes timing before detailed routing instead
(``flow/closure_flow.mk``):

#. The tree step builds the tree that release 1.0's timing ECO left on the signed layout: the trunk without its third
   buffer, so the tree's root buffer is fed from the second buffer's net, which takes the trunk's wide rule once the
   tree is built (section Clock tree; r20 kept the tree builder's root rule); the far SRAM clock buffers upsized as before; and each output port whose driver is neither a buffer nor a tie
   cell buffered (``flow/port_buffers.tcl``, seven ports on the frozen netlist, where the ECO found three on the routed
   layout). On the placement estimate the trunk change takes the latest sink from 365.6 to 338.0 ps at SS (r20, against
   release 1.0's tree step on the same placement), the ECO's 27.6 ps. Each SRAM clock buffer is fed from the net above
   the leaves whose nearest cell (its driver or a leaf buffer) lies nearest the macro's clock pin, chosen over every
   macro and net at once with three macros a net at most: the longest of these distances is made as short as any choice
   allows, and within that bound the pairs are taken shortest first (``flow/sram_clocks.tcl``). Release 1.0's order,
   macro by macro with one macro a net, left descriptor macro 1 on a net whose nearest cell stood 106 um away (r21).
   Shortest first with two macros a net (r22 and r23) left descriptor macro 3 of r24's tree 61 um away and 95 ps of
   skew on the global-route estimate; the present choice puts every descriptor macro within 38 um on that tree.
#. The global-route step routes the nets of the tree above the leaves again on M6 and M7 after the first global routing
   and after every incremental routing in it (``flow/clock_routes.tcl``, from r22): a comb (a trunk on M6 or M7 through
   the median of the pins, stubs on the other layer) where that is no longer than the global router's route, and
   otherwise the route's wires on M2 to M5 moved up to M6 or M7. This router leaves such nets on M3 to M5 in part and
   takes long detours although the block's clock layers are M6 and M7: on r22's first global routing the root net
   reached the west quarter's buffer over about 230 um of wire for 88 um of distance, that quarter's registers came
   some 45 ps after the east quarter's at SS, and the tree missed its skew limit on the global-route estimate (registers
   alone 350.2 / 87.1 ps; with the SRAMs 369.3 / 106.3 ps). With the routes rebuilt the same database read 316.4 / 74.9
   ps. The detailed router follows the guides that these routes give. An SRAM clock feed whose buffer stands more than
   10 um from its macro's pin (a pin facing a channel without rows) is moved up in the same way: on r24's routes
   descriptor macro 3's 31 um feed, left on the lower layers, brought its pin 20.6 ps after the latest register, and on
   M6 and M7 it came 14.4 ps earlier, which kept the skew at 76.3 ps at SS.
#. The leaves are judged again at global route, on the global routes' parasitics, from 50 ps at SS, and cut or upsized
   there, each round's edits routed incrementally before the next round reads them (``flow/closure_route.tcl``). The
   global-route estimate shows the wire's part of a leaf's slew that the placement estimate misses: on r20 leaf 293 read
   120.0 ps and leaf 43 103.6 ps, where r14's extraction of release 1.0's tree read 117.9 and 102.3 ps for the same two
   leaves. Four rounds upsized 32 leaf buffers and cut 25 leaves, to 49.9 ps at worst.
#. The constraints are read again on the mended tree. The input ports of ``clk`` are budgeted from the register that
   arrives nearest the tree's mean, chosen on the timing of the session that reads the constraints: the tree step
   chooses it on the placement estimate, sign-off on the extraction. On release 1.0's global-route database, reading
   them again there alone moved the worst hold slack at FF from +3.5 to -10.1 ps, the way sign-off later read it
   (-19.2 ps at FF on r13). What is left is covered by lowering every minimum input delay of ``clk`` by 20 ps in the flow
   from the tree on (``flow/closure_procs.tcl``); sign-off reads the constraints unchanged.
#. Timing is repaired at global route at the slow, typical and fast corners (``CORNERS = slow typ fast``): design repair
   with a 35% slew margin (r20's 45% added 2,237 buffers and still left 11 pins over the limit, which the ECO's slew
   buffers take), then setup to a 45 ps margin (release 1.0: 30 ps, which left -12.2 ps after routing) and hold to 10 ps, in two passes, each followed
   by legalization and incremental global routing.
#. Detailed routing starts only when the clock meets its targets (insertion, skew and clock slew at SS, TT and FF,
   ``flow/check_clock.tcl``) on the global-route database's estimate (``make global-route-clock``, from r22). r21's
   estimate had read 345.3 / 91.0 ps at SS before three hours of routing and ECO ended at 365.8 / 104.0 ps; the first
   start of r22 stopped there (369.3 / 106.3 ps) and the second passed (SS 316.4 / 73.6, TT 261.9 / 71.2, FF 238.0 /
   73.7 ps).

After detailed routing, one timing ECO round (``make eco``, section Timing ECO) mends what the extraction still finds,
with hold repaired to 12 ps (r20 repaired to the hold round's 5 ps and sign-off read +3.4 ps at FF; r21 to 7 ps and
sign-off read +0.9 ps), and its changed nets are routed again on the routed block. On r20 it
found one net over the slew limit that design repair at global route had left (a ``NAND2x1`` driving eleven gates), five
endpoints short of hold at FF (scan inputs, up to 16 ps worse than the global-route estimate), two leaves over 55 ps of
clock slew at SS, and a clock spread of 80.5 ps at FF. Against the last, the round now also makes the leaf buffers of the
earliest registers one size smaller, from the earliest on, until the spread at FF is within 78 ps, measured in a session
of the fast corner alone (``flow/eco_skew.tcl``): five leaves on r20. After the flow closure, from r22, a change that
does not lower the spread by 0.5 ps is undone and ends the step, since r21's round kept ten that left it at 95.6 ps, set
by a late SRAM pin. It added 33 cells and resized 5.

The ECO's detailed routing on the routed block also reworks nets whose pins did not change: on r20 it rerouted the net
from the trunk's second buffer to the tree's root (2,016 ohm before, 3,408 ohm after, on the same extraction), and every
sink of ``clk`` arrived about 17 ps later, 357.9 ps at SS at descriptor macro 3 against the 350 ps limit (340.6 ps
before the ECO). Release 1.0's r16 met the same on the tree's root nets. Until r23 this kept the flow closure from being
the default. The wide rule given to that net from r21 on keeps it on M6
and M7 at the first global routing, but the extraction gives it a narrow wire's resistance (2,137 ohm on r21's routed
layout), so it does not by itself take back the 17 ps.

r21 found a second weakness of the tree in this flow: an SRAM clock buffer is fed from the net of the leaf buffer nearest
its macro, and for descriptor macro 1, at the north edge of the lookup's macro column, that net's driver stands 128 um
away. The first global routing puts the net on M7; the global-route step's incremental routings left it on M3 to M5
(6,040 ohm on the extraction), and the macro's clock pin arrived at 366.0 ps at SS with 101.4 ps of spread on the routed
layout (record r21). The global-route estimate already showed 345.3 / 91.0 ps. From r22 the SRAM feeds are chosen by the
wire that they add, the upper clock nets' global routes are rebuilt on M6 and M7, and detailed routing waits for the
clock's targets on the global-route estimate (above; record r22).

The global-route estimate read setup 25 to 38 ps optimistic on the 19 endpoints that the extraction puts closest (mean
25.5 ps), which the 45 ps setup margin covers, and hold within 5 ps on 95% of the endpoints under 20 ps at FF, up to
16 ps optimistic on a few scan inputs (record r20, ``make compare-estimates``). The cost is in cells and time: design
repair at r20's 45% slew margin added 2,237 buffers where release 1.0's 35% added 656 (r21, at 35%: 732), and the
global-route step took 53 min against release 1.0's 32 min.

r23 built this flow from a clean checkout and signed it (record r23): after the ECO's routing the clock read 322.7 /
67.5 ps at SS on sign-off's SPEF (limits 350 and 80 ps), and setup and hold closed at +2.2 and +5.3 ps. The flow
closure is therefore the default of ``make signoff`` from release 1.1 on. The global-route estimate there read setup
46.6 ps optimistic on average on the 230 endpoints under 30 ps extracted (76.1 ps at worst), more than the 45 ps
margin; on r22's identical layout the routed nets' resistance matched the platform's layer values per micron of
routed wire (0.94 on 11,648 nets over 20 um), but a third of it lay in vias (median 28 a net), and a global-route
estimate with the V1 to V3 via resistance tripled read 28.9 ps optimistic on average, so the missing vias account for
about 18 ps of the mean. The ECO round mends the rest, at the cost of its routing.

r24 took the repaired RTL through the same flow with the SRAM clock feed changes above and signed it (record r24,
release 1.2). Its routed layout met setup before the ECO (+14.3 ps on the ECO's extraction), so the ECO added only
723 hold buffers, and sign-off read setup +18.4 ps at SS, hold +7.8 ps at FF and 319.6 / 71.3 ps of insertion and skew
at SS.

r25 took the RTL with the MBIST status registers out of the ``hresetn`` reset through the same flow (record r25,
release 1.3). Its synthesis mapped the lookup differently, and the global-route estimate read 85.5 ps of skew at SS,
so the clock's gate stopped the build and the block was routed with ``ROUTE_GATE=``. The ECO's skew step held the
spread at FF to 78 ps, and sign-off read setup +7.3 ps at SS, hold +9.2 ps at FF and 330.3 / 78.0 ps of insertion and
skew at SS. At FF the gate read 86.3 ps and the routed layout 79.1 ps before the ECO, so the gate stops runs that would meet the
target, and its margin is not yet set from a measure.

Power
-----

The grid has M1 and M2 rails, straps on M5 and M6 (M5 also over each macro, whose supply pins are on M4), and M7, M8 and M9
straps up to bumps on a 50 um pitch, VDD and VSS alternating. The M9 straps run north to south in columns 25 um apart,
four 1.6 um straps under each 16 um pad, the columns alternating VDD and VSS. Over them the bumps form a staggered array at
the 50 um pitch: four rows 50 um apart that alternate VDD and VSS, each row with its six bumps 50 um apart over its own
net's columns, so the nearest bumps of the other supply lie 56 um away. The outline thus holds 24 bump sites, 12 for each
supply, wherever the chip's bump grid falls on the same pitch. Sign-off feeds the grid at the bumps, each modelled over its
pad on M9 (``flow/bump_sources.py`` prints the points). Up to r18 the points stood on every column in every row, 24 bumps for
each supply and 25 um apart along a row, which is twice the density that the 50 um pitch allows. On r18's layout the
staggered array reads 1.86% on VDD and 1.65% on VSS at the workload, against 1.29% and 1.18% with the denser points.
``rpe`` is one flat level, so the limit is not divided further inside the block.

.. list-table:: Static IR drop at SS
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - supply at the slow corner
     - 0.63 V
   * - limit at 1.25 times the larger load, 3%
     - 18.9 mV
   * - the same at 1 times the load (drop scales with current), 3% / 1.25
     - 2.4%, 15.1 mV
   * - MBIST load, macros: 9 × 3 + 2 × 3 + 1 × 2 mW (estimate)
     - 35 mW, 55.6 mA at 0.63 V
   * - the same current at 0.7 V
     - 50.0 mA (11% less)
   * - workload load, sign-off's power check at SS (r18)
     - 105.4 mW
   * - MBIST load, own script at SS (r18)
     - 108.0 mW

Sign-off judges the drop at the workload's power. Static drop scales with current, so our own script carries sign-off's
drop over to 1.25 times the larger of the two loads by the ratio of their powers, and fails above 3%. Both loads run the
full clock tree at 1.0625 GHz. In MBIST only the controller and the collars switch beyond it, while the workload also moves
32 bytes a cycle through staging, alignment and the AXI4 write port. The MBIST load is the logic power of an MBIST run
with its macro views, plus the fixed macro powers above; the workload's power is sign-off's, whose macros come from their
Liberty views. On r05 the MBIST load came out slightly larger (105.2 mW against 102.8 mW at SS), and the drop of 0.99% at
the workload became 1.27% at 1.25 times the MBIST load.


Verification
------------

The interface specification and a Python reference model come first. The lookup reads connection state and writes it back
after the next command has read it, and completion orders buffers against out-of-order data, retransmissions and reused
connection numbers. Two Murphi models check them before the RTL (see Protocol models), and each counterexample becomes a
bench test. The SystemVerilog testbench is written from the interface specification by someone other than the RTL's author,
and one run is the sustained workload that gives ``placed_bytes_per_kcycle`` and the activity for power. Our own scripts
cover a scan shift through every chain, a four-state reset simulation, the MBIST netlist simulation with an injected fault,
and each target that ``signoff`` does not measure.

The flow's results are recorded in ``runs/``, with a table of every run and a short record of each run that decided something.


Hand-off
--------

``make handoff`` writes the views of the signed layout into one folder: GDS, the scan-inserted netlist, the abstract LEF,
timing models at SS, TT and FF, SPEF, a flat SDC for each of func, shift, capture and mbist, the chain definition and the
TAP instruction map. Each timing model is written in an OpenROAD session of its own, from the flat functional constraints
without driving cells, since with several corners loaded a fast view takes slow delays and a driving cell at the clock port
enters every arc. ``make handoff-check`` then reads each view back as integration will and fails on a wrong one. The
integration notes give the pin map, clock arrival, port budgets, resets, power grid and bump sites, the chip's share of
the drop, test access and the MBIST netlist simulation, with what was read of each view and what was not. Release 1.0 is
the commit and run that the README names, on which ``signoff run --release`` passes.

Protocol models
---------------

We model-check the lookup and completion protocol with rumur before the RTL. ``make model`` runs the models outside CI.

``model/messages.m`` follows the messages: posts, segments, AXI4 writes and responses, records, edge updates and
completions. It has one connection over 4 to 6 byte positions, a ring of 2 buffers, 2 range slots, 2 anonymous pages and a
record queue of 6. A second connection appears only through its edge updates, which take room in the update queue. The model
checks that a buffer is owned by one party at a time, that every placed byte holds the right data when its buffer or page
completes, that completions come in stream order, that an edge report never runs ahead of acknowledged writes, and that the
block drains. A single size with every kind of traffic did not finish in five minutes, so it runs in four sizes, each with a
part of the traffic.

``model/pipeline.m`` checks the lookup pipeline cycle by cycle. The one-deep bypass of the state word and of the descriptor
word just written must make every interleaving of segment, post, edge update, CLOSE and OPEN on one or two connections give
the same result as executing the commands one at a time.

The models leave out sequence wrap, 16-bit range offsets, AXI4 and translation errors, the edge-report buffer, reset, MBIST,
rings deeper than two, page cuts and the four-cycle schedule of ``LOOKUP_COMPARATORS`` = 4 with its bypass timing. The
testbench covers those.
``make model-faults`` removes one rule at a time and shows that a check fails each time.

.. list-table:: Model runs (rumur, 4 threads)
   :header-rows: 1
   :widths: 22 48 15 15

   * - run
     - size
     - states
     - seconds
   * - ``messages``
     - 4 positions, 3 segments, 1 post
     - 713,731
     - 28
   * - ``messages-posts``
     - 2 segments, 2 posts
     - 1,189,024
     - 54
   * - ``messages-close``
     - 2 segments, 1 post, 1 CLOSE and OPEN
     - 348,263
     - 14
   * - ``messages-ranges``
     - 6 positions, window 6, 4 segments, no post, page queue of 1
     - 893,111
     - 57
   * - ``pipeline``
     - 2 connections, 4 commands
     - 2,736,338
     - 25

Every run reports no error, and each of the nine fault runs stops with its expected message.

The models forced four rules into the design:

- Post floor. A buffer post is accepted only at or above the larger of ``rcv_nxt`` + ``anon_off`` and the end of the ring's
  last buffer. With the last buffer's end alone, a post could cover bytes already placed on an anonymous page while the ring
  was not empty (``messages-fault4``).
- Pending flag. An EDGE record that finds no range straddling its edge clears the connection's pending flag. A flag left set
  let the idle-time scan post the end of a later range and move ``rcv_nxt`` over bytes never written (``messages-fault5``).
- CLOSE order. A CLOSE is looked up only after the segments and posts queued ahead of it, and completion takes the CLOSE
  record only with its port empty. A core command has priority, so without this rule a queued segment of the old connection
  was placed on the reopened one (``messages-fault6``).
- Admission. The message model admits a command only with record-queue room for its pieces, its EDGE record and its pops,
  and the queue overflows when the EDGE record is not counted (``messages-fault7``). In the RTL the lookup admits one job
  into a two-deep job queue and the split may stall, while completion never waits on the lookup, so the record-queue worst
  case of the plan does not arise.

Two points were left open by the plan and were decided while writing the models:

- The CLOSE waits for every segment whose ``tlast`` was taken before the CLOSE reached the lookup and every post then
  queued. Other commands keep flowing past it. The parser and software send nothing for a connection between its CLOSE and
  the end of the OPEN that follows.
- Completion holds at most one edge update for a connection, outstanding or pending, and the pending flag is cleared as
  above.

