Receive placement engine interface specification
================================================

``rpe`` writes the payload of received TCP segments into buffers that the application has posted in host memory. Segments
arrive on an AXI4-Stream port with their connection, sequence number, length and header checksum. The block checks each
segment, looks its connection up, cuts it at buffer and 4 KB page edges and writes the bytes with 256-bit AXI4 bursts.
Bytes that fall in no posted buffer go to anonymous pages. Buffers and pages come back on the completion port once every
byte in them has been written and acknowledged, in stream order. Software sets up connections and translations, reads
counters and runs memory BIST over AHB-Lite, and a TAP gives access to BIST as well.

This document states what is seen at the ports and registers. A testbench that follows it needs no knowledge of the inside
of the block. Port timing is given in the design plan, section Port budgets.

All sequence numbers are compared as serial numbers, taking the 32-bit difference as signed. "Below" and "above" always
mean this comparison.


Parameter
---------

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - name
     - values
     - effect
   * - ``LOOKUP_COMPARATORS``
     - 4 to 8, default and built value 4
     - Descriptors compared in one pass. At 8 a segment takes a two-cycle lookup slot. At 4 to 7 the ring is compared in
       two passes and every command takes a four-cycle slot. Where bytes are placed does not change, only rates and
       latencies (see Placement).


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - clock
     - period
     - domain
   * - ``clk``
     - 941 ps (1.0625 GHz)
     - segment stream, post, completion and AXI4 ports, the data path, counters and MBIST
   * - ``hclk``
     - 2 ns (500 MHz)
     - AHB-Lite port and its registers
   * - ``tck``
     - 20 ns (50 MHz)
     - TAP

The three clocks are asynchronous to each other, and every reset is active low. ``rst_n`` is asserted asynchronously and
released on the third rising edge of ``clk`` after the pin rises. While it is in effect ``seg_tready``, ``post_ready``,
``cpl_valid``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are low.

``hresetn`` is a synchronous reset of the ``hclk`` domain, taken from the pin without a synchronizer. It is sampled on the
rising edge of ``hclk`` like any AHB-Lite input, with the same input budget, so it must be driven synchronously to ``hclk``
and ``hclk`` must run while it is low. AMBA AHB releases HRESETn synchronously to HCLK, so this is the usual connection.
``trst_n`` resets the TAP asynchronously. What each reset does alone is given in Resets below.


Ports
-----

Directions are seen from ``rpe``. Every port is a scalar or a packed vector from bit 0.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 54

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset
   * - ``hclk``
     - 1
     - in
     -
     - AHB-Lite clock
   * - ``hresetn``
     - 1
     - in
     - ``hclk``
     - AHB-Lite reset, synchronous
   * - ``tck``
     - 1
     - in
     -
     - TAP clock
   * - ``trst_n``
     - 1
     - in
     - async
     - TAP reset
   * - ``tms``
     - 1
     - in
     - ``tck``
     - TAP mode select, sampled on the rising edge
   * - ``tdi``
     - 1
     - in
     - ``tck``
     - TAP data in, sampled on the rising edge
   * - ``tdo``
     - 1
     - out
     - ``tck``
     - TAP data out, changes on the falling edge
   * - ``scan_in``
     - 16
     - in
     - shift
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - shift
     - scan chain outputs, driven low in the RTL and connected when chains are stitched
   * - ``scan_en``
     - 1
     - in
     - static
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - 1
     - in
     - static
     - scan test mode, 0 in functional use. When 1 the core reset follows ``rst_n`` without its synchronizer.
       ``hresetn`` acts the same in every mode.

Segment stream (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 54

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``seg_tvalid``
     - 1
     - in
     - ``clk``
     - beat valid
   * - ``seg_tready``
     - 1
     - out
     - ``clk``
     - beat accepted when both are high
   * - ``seg_tdata``
     - 256
     - in
     - ``clk``
     - payload, lane n on bits 8n+7 to 8n
   * - ``seg_tlast``
     - 1
     - in
     - ``clk``
     - last beat of a segment
   * - ``seg_conn``
     - 8
     - in
     - ``clk``
     - connection, first beat only
   * - ``seg_seq``
     - 32
     - in
     - ``clk``
     - sequence number of payload byte 0, first beat only
   * - ``seg_len``
     - 14
     - in
     - ``clk``
     - payload bytes, 1 to 9,000, first beat only
   * - ``seg_csum``
     - 16
     - in
     - ``clk``
     - one's-complement sum of the pseudo-header and TCP header, first beat only

Post and completion (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 54

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``post_valid``
     - 1
     - in
     - ``clk``
     - post offered
   * - ``post_ready``
     - 1
     - out
     - ``clk``
     - post accepted when both are high
   * - ``post_anon``
     - 1
     - in
     - ``clk``
     - 0 posts a buffer, 1 posts an anonymous page
   * - ``post_conn``
     - 8
     - in
     - ``clk``
     - connection of a buffer (echoed for a page)
   * - ``post_seq``
     - 32
     - in
     - ``clk``
     - sequence number of the buffer's first byte
   * - ``post_len``
     - 16
     - in
     - ``clk``
     - buffer length in bytes, 1 to 65,535
   * - ``post_addr``
     - 16
     - in
     - ``clk``
     - IO address bits 23 to 8 (bit k is address bit k+8). For a page, bits 15 to 4 give IO address bits 23 to 12.
   * - ``cpl_valid``
     - 1
     - out
     - ``clk``
     - completion offered
   * - ``cpl_ready``
     - 1
     - in
     - ``clk``
     - completion taken when both are high
   * - ``cpl_conn``
     - 8
     - out
     - ``clk``
     - connection
   * - ``cpl_seq``
     - 32
     - out
     - ``clk``
     - see Completions
   * - ``cpl_len``
     - 16
     - out
     - ``clk``
     - see Completions
   * - ``cpl_addr``
     - 16
     - out
     - ``clk``
     - IO address bits 23 to 8
   * - ``cpl_anon``
     - 1
     - out
     - ``clk``
     - the completion is of an anonymous page
   * - ``cpl_status``
     - 2
     - out
     - ``clk``
     - status code, see Completions

AXI4 write master (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 54

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``axi_awvalid``
     - 1
     - out
     - ``clk``
     - write address valid
   * - ``axi_awready``
     - 1
     - in
     - ``clk``
     - write address ready
   * - ``axi_awaddr``
     - 50
     - out
     - ``clk``
     - host byte address of the burst's first byte
   * - ``axi_awlen``
     - 8
     - out
     - ``clk``
     - beats in the burst minus one (0 to 127)
   * - ``axi_wvalid``
     - 1
     - out
     - ``clk``
     - write data valid
   * - ``axi_wready``
     - 1
     - in
     - ``clk``
     - write data ready
   * - ``axi_wdata``
     - 256
     - out
     - ``clk``
     - write data, byte at host address a on lane a mod 32
   * - ``axi_wstrb``
     - 32
     - out
     - ``clk``
     - byte strobes
   * - ``axi_wlast``
     - 1
     - out
     - ``clk``
     - last beat of a burst
   * - ``axi_bvalid``
     - 1
     - in
     - ``clk``
     - write response valid
   * - ``axi_bready``
     - 1
     - out
     - ``clk``
     - high whenever the core is out of reset
   * - ``axi_bresp``
     - 2
     - in
     - ``clk``
     - response. 2 (SLVERR) and 3 (DECERR) are errors.

The write channel has no ID, size, burst, lock, cache or protection ports. Integration ties the slave's inputs to these
values:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - signal
     - value
     - note
   * - AWID
     - 0
     - one ID, so responses return in issue order
   * - AWSIZE
     - 3'b101
     - 32-byte beats
   * - AWBURST
     - 2'b01
     - INCR
   * - AWLOCK
     - 0
     - normal access
   * - AWCACHE
     - 4'b0011
     - bufferable, modifiable
   * - AWPROT
     - 3'b000
     - unprivileged, secure, data

AHB-Lite slave (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 54

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``ahb_hsel``
     - 1
     - in
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - 16
     - in
     - ``hclk``
     - byte address, registers at bits 15 to 2
   * - ``ahb_htrans``
     - 2
     - in
     - ``hclk``
     - transfer type, NONSEQ and SEQ act
   * - ``ahb_hwrite``
     - 1
     - in
     - ``hclk``
     - write
   * - ``ahb_hsize``
     - 3
     - in
     - ``hclk``
     - size, only 3'b010 (word) writes take effect
   * - ``ahb_hwdata``
     - 32
     - in
     - ``hclk``
     - write data
   * - ``ahb_hready``
     - 1
     - in
     - ``hclk``
     - previous transfer complete
   * - ``ahb_hreadyout``
     - 1
     - out
     - ``hclk``
     - always high, no wait states
   * - ``ahb_hrdata``
     - 32
     - out
     - ``hclk``
     - read data
   * - ``ahb_hresp``
     - 1
     - out
     - ``hclk``
     - always 0 (OKAY)

The block has 969 signal pins: 329 on the west edge, 152 on the north, 355 on the east and 133 on the south.


Segment stream
--------------

A beat is transferred on a rising edge of ``clk`` when ``seg_tvalid`` and ``seg_tready`` are both high. The sideband
(``seg_conn``, ``seg_seq``, ``seg_len``, ``seg_csum``) is sampled on the first beat of a segment and ignored on the others.
The first beat is the first one after ``rst_n`` and the first one after each ``seg_tlast``.

Payload byte k of a segment is on lane k mod 32 of beat k/32, and lane n is ``seg_tdata[8n+7:8n]``. A segment of len bytes has
exactly ceil(len/32) beats and ``seg_tlast`` is high on the last of them. Lanes past len in the last beat are ignored.

The checksum is the 16-bit one's-complement sum of ``seg_csum`` and the payload taken as big-endian 16-bit words (word j is
byte 2j in bits 15 to 8 and byte 2j+1 in bits 7 to 0). An odd last byte is padded with a zero low byte. The segment is good
when the folded sum is 16'hFFFF.

A segment is dropped at its ``seg_tlast``, counted once and never looked up when:

- ``seg_tlast`` comes earlier or later than ceil(len/32) beats, or len is 0 or above 9,000 (framing error, counter 2, and not
  counted as a checksum error),
- the checksum is not 16'hFFFF (counter 1),
- an MBIST start arrived while it was part received (counter 13 only, see MBIST).

The beats of a segment are staged in a ring of 512 beats until the segment is written or dropped. The longest valid
segment is 282 beats. A frame that reaches ceil(len/32) beats without ``seg_tlast``, or whose len is out of range, is marked
bad at once. Its later beats are accepted and discarded without being staged until its ``seg_tlast``, where it is counted
as one framing error. A frame of any length therefore ends, and it is not written.

``seg_tready`` is low while the staging ring has no free beat, while 8 segments wait for lookup (each counted from its
``seg_tlast`` beat until it is looked up or dropped), while ``rst_n`` is in effect or the clear walk runs, and while MBIST is
draining or running. With nothing else waiting, a good segment is selected for lookup 4 or 5 cycles after its ``seg_tlast``
beat. The lookup selects in every second cycle, and the figure is 4 when the ``seg_tlast`` transfer falls in a selection
cycle and 5 otherwise. The ports do not show this phase, so a testbench accepts either value. The first burst of the
segment is then presented on ``axi_awvalid`` 10 cycles after its selection at ``LOOKUP_COMPARATORS`` = 4 and 8 cycles
after it at 8, so 14 or 15 cycles after the ``seg_tlast`` beat in the built block. Each of these figures is counted in
rising edges of ``clk`` from the one that takes the ``seg_tlast`` beat to the first one at which ``axi_awvalid`` is high
(or at which the segment is selected).


Connections
-----------

Each of the 256 connections has one state word, which software reads with the READ_STATE command:

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - field
     - bits
     - meaning
   * - ``rcv_nxt``
     - 32
     - in-order edge, the next sequence number expected
   * - ``head``
     - 3
     - ring position of the oldest posted buffer
   * - ``count``
     - 4
     - posted buffers in the ring, 0 to 8
   * - ``open``
     - 1
     - the connection is open
   * - ``anon_off``
     - 16
     - end of the furthest anonymous byte placed, as an offset above ``rcv_nxt`` (0 when there is none)

The ring holds up to eight posted buffers in stream order. They do not overlap, and gaps between them are allowed. OPEN
sets ``rcv_nxt`` from its argument and clears the rest. The sequence number at and above which a new buffer may be posted
is its floor:

    floor = the larger of (``rcv_nxt`` + ``anon_off``) and the end of the ring's last buffer

where the second term is left out when the ring is empty. The floor keeps a new buffer clear of every buffer in the ring
and of every byte already written to an anonymous page.


Posting
-------

A post is transferred when ``post_valid`` and ``post_ready`` are both high. An accepted post produces nothing on the
completion port until its buffer completes, unless it is refused. A refusal is a completion with status REFUSED. It leaves
the completion port in lookup order with the other completions and is counted in counter 11.

A buffer post (``post_anon`` 0) enters the connection's ring when all of these hold, and is refused otherwise:

- the connection is open,
- the ring holds fewer than eight buffers,
- ``post_len`` is at least 1,
- ``post_seq`` is at or above the floor.

A buffer is 256-byte aligned and lies in a 16 MB IO space. Software must not post a buffer that runs past the top of that
space.

A page post (``post_anon`` 1) gives one 4 KB anonymous page at IO address ``post_addr[15:4]`` (bits 23 to 12). Bits 3 to 0
of ``post_addr`` and the other fields are not used. The page joins a queue of 32 pages shared by
all connections, and the post is refused when the queue is full. The queue holds the pages posted and not yet taken by a
segment looked up before the post. Pages are used in the order posted.

A refusal echoes every field of the post on ``cpl_conn``, ``cpl_seq``, ``cpl_len``, ``cpl_addr`` and ``cpl_anon``, for
buffer and page posts alike.

``post_ready`` is low while ``rst_n`` is in effect or the clear walk runs, while MBIST is draining or running, and while 2
posts wait for lookup. With nothing else waiting, a post is selected for lookup 1 or 2 cycles after its transfer, depending
on the phase of the lookup's selection cycle.


Placement
---------

Segments, posts, edge updates and core commands share the lookup. Each takes a slot of two or four cycles:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - command
     - ``LOOKUP_COMPARATORS`` 8
     - ``LOOKUP_COMPARATORS`` 4 to 7
   * - segment
     - 2
     - 4
   * - edge update
     - 4
     - 4
   * - post, OPEN, CLOSE, READ_STATE
     - 2
     - 4

When several wait, a core command goes first, then an edge update, and posts and segments alternate. A CLOSE waits for the
segments and posts queued ahead of it (see Connection close), and other commands pass it meanwhile. Every command sees the
state and ring left by all commands looked up before it.

A good segment (conn, seq, len) is handled in this order, with e = seq + len:

#. A segment of a closed connection is dropped (counter 4).
#. A segment with e at or below ``rcv_nxt`` is a duplicate and is dropped (counter 3).
#. Otherwise the new bytes are [s, e) with s the larger of seq and ``rcv_nxt``. Bytes below ``rcv_nxt`` are ignored.
#. A segment with e more than 32,768 above ``rcv_nxt`` is dropped with no change (counter 5).
#. Bytes of [s, e) inside a buffer in the ring go to that buffer, at IO address (buffer address + byte − buffer start).
   The other bytes are anonymous.
#. Buffer bytes are cut into pieces at 4 KB IO page edges. Anonymous bytes are cut at multiples of 4,096 in sequence
   number, and each anonymous piece takes the next page of the page queue and is written at page offset seq[11:0].
#. When the page queue holds fewer unreserved pages than the segment needs, the whole segment is dropped with no change
   (counter 6), so that its retransmission can be placed later.
#. If s equals ``rcv_nxt`` the segment is in order and ``rcv_nxt`` becomes e. Otherwise ``rcv_nxt`` does not change and
   [s, e) is an out-of-order range.
#. ``anon_off`` becomes the larger of 0, the old anonymous end and the new anonymous end, each taken relative to the new
   ``rcv_nxt``.
#. From the head, every buffer whose end is at or below the new ``rcv_nxt`` completes with status DONE.

A placed segment is counted in counter 0. Pieces never cross a 4 KB page and are at most 4,096 bytes.


Out-of-order data and the in-order edge
---------------------------------------

Out-of-order bytes are written at once. The block keeps up to four ranges for each connection, within 32,768 bytes above
the edge. A range is joined with every range it overlaps or touches. A range keeps its slot until its edge update has moved
the edge past it. A range that finds no free slot is dropped and counted (counter 12), and the edge then waits for the
retransmission of those bytes.

When the written edge reaches a range, the block moves ``rcv_nxt`` to the range's end by an internal edge update, which
takes a lookup slot like any command and completes the buffers it passes. An edge update carries the whole new edge, and it
changes nothing unless that edge is 1 to 2\ :sup:`31` − 1 above the current ``rcv_nxt`` in sequence space, so an update
whose edge the lookup has already passed, however far, changes nothing. Up to 4 edge updates wait for the lookup. An update
that finds the queue full is kept for its connection and sent later, and a connection has at most one update waiting or in
the lookup. A kept update carries its range's end as it stands when the update is sent. Edge updates are never lost while
the connection stays open.

Each time the in-order edge of a connection advances, an EDGE completion reports it. Every byte from the edge given at OPEN
up to the reported edge has had its write response, or belongs to a piece that failed and was counted. Reports of one
connection that wait in the merge buffer are merged and the newest edge wins, so while the connection stays open a report can
skip values but never goes backwards. A report that has already entered the two-entry port stage is sent as it is. While
the port is held, a connection has at most 3 reports waiting: up to two in the port stage and one in the merge buffer. A
report waits while a DONE, REFUSED or ABORTED completion waits, unless the merge buffer, which holds the reports of 4
connections, is full.


AXI4 writes
-----------

Each piece is written as one INCR burst of 32-byte beats. The burst address is the host page from the translation table
and IO address bits 11 to 0:

    ``axi_awaddr`` = {host_page[37:0], io_addr[11:0]}

``axi_awlen`` is the number of 32-byte host beats that the piece touches, minus one. A byte at host address a is on lane
a mod 32, and ``axi_wstrb`` is set for exactly the bytes of the piece, so the first and last beats can be partial. The
data on lanes whose strobe is 0 is not specified. A burst never crosses a 4 KB page.

A burst's address is presented no later than its first data beat, and the next address may be presented while data of
earlier bursts is still being sent. ``axi_wvalid`` may fall between beats of a burst. There can be up to 17 bursts without
a response. ``axi_bready`` is high whenever the core is out of reset.

A piece whose IO page has no valid translation is not written at all (no burst) and is counted (counter 10). A piece whose
response is 2 or 3 is counted (counter 9). Both are failed pieces. A failed anonymous piece completes as ABORTED.

A failed buffer piece produces no completion of its own. It sets an error flag of its connection, and from then on every
buffer of that connection completes as ABORTED, the buffer of the failed piece included, until the connection is closed.
CLOSE, ``rst_n`` and the end of an MBIST run clear the flag. The connection and first byte of the first failed buffer piece
after ``rst_n``, first in lookup order, are kept in counters 14 and 15. Failed anonymous pieces are not recorded there.


Completions
-----------

A completion is transferred when ``cpl_valid`` and ``cpl_ready`` are both high. While ``cpl_valid`` is high and ``cpl_ready``
is low, every ``cpl_*`` output is held.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - code
     - name
     - meaning
   * - 0
     - DONE
     - a buffer whose every byte has been written, or a written anonymous piece
   * - 1
     - REFUSED
     - a post that was not taken
   * - 2
     - EDGE
     - the connection's in-order edge has advanced
   * - 3
     - ABORTED
     - a buffer returned by CLOSE, a buffer of a connection whose error flag is set, or an anonymous piece that was not
       written

.. list-table::
   :header-rows: 1
   :widths: 26 18 14 22 10 10

   * - completion
     - ``cpl_seq``
     - ``cpl_len``
     - ``cpl_addr``
     - ``cpl_anon``
     - status
   * - buffer complete
     - buffer start
     - buffer length
     - buffer address
     - 0
     - DONE
   * - buffer returned by CLOSE, or completed after a failed buffer piece
     - buffer start
     - buffer length
     - buffer address
     - 0
     - ABORTED
   * - anonymous piece
     - first byte
     - piece bytes
     - IO address bits 23 to 8 of the first byte
     - 1
     - DONE or ABORTED
   * - buffer post refused
     - ``post_seq``
     - ``post_len``
     - ``post_addr``
     - 0
     - REFUSED
   * - page post refused
     - ``post_seq``
     - ``post_len``
     - ``post_addr``
     - 1
     - REFUSED
   * - edge report
     - new edge
     - 0
     - 0
     - 0
     - EDGE

For an anonymous piece, ``cpl_addr[15:4]`` is the page and the piece starts at page offset ``cpl_seq[11:0]``. A page that
is used or refused comes back in exactly one completion.

Order on the port:

- DONE, REFUSED and ABORTED completions leave in the lookup order of the commands that made them. For one command the
  anonymous pieces come first, in stream order, then the buffers it completes, from the head of the ring.
- A buffer completes only after the write responses of all its pieces and of every piece of every command looked up before
  it. The same holds for an anonymous page.
- Buffers of one connection complete in stream order.
- EDGE reports may leave before or after the completions of the same command.
- Nothing of a connection leaves after its CLOSE has finished (see Connection close).


Connection close
----------------

A CLOSE is looked up only after every segment whose ``seg_tlast`` was transferred before the CLOSE reached the lookup and
that is not dropped at intake, and after every post that was waiting for lookup then. This includes every segment and post
transferred before the CMD write that issued the CLOSE. Edge updates, and posts and segments that arrive later, pass the
waiting CLOSE.

The CLOSE returns every buffer in the ring as ABORTED. Completion then takes the CLOSE only once every earlier completion,
those ABORTED buffers included, has been taken by ``cpl_ready``. It drops any edge report of the connection that is still
waiting, clears the ranges, the waiting edge updates and the error flag, and then finishes the command. Nothing of the old
connection leaves the completion port after that.

Integration must follow one rule: the parser and software send no segment and no post for a connection from the CMD write
that issues its CLOSE until the OPEN that follows has finished. A segment or post sent in that interval may be looked up
before the CLOSE, between CLOSE and OPEN (dropped with counter 4, or refused) or after the OPEN as part of the new
connection.


Registers
---------

The slave has no wait states and always answers OKAY. Registers are 32-bit words at ``ahb_haddr[15:2]``. Only word writes
take effect. A read returns the whole word whatever its size. Unmapped addresses and write-only registers read as 0, and writes
to them or to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ID
     - RO
     - 0x52504501
     - block identifier
   * - 0x0004
     - STATUS
     - RO
     - see fields
     - block status
   * - 0x0010
     - CMD
     - WO
     -
     - a write issues a core command
   * - 0x0014
     - CMD_ARG0
     - RW
     - 0
     - first argument
   * - 0x0018
     - CMD_ARG1
     - RW
     - 0
     - second argument
   * - 0x001C
     - CMD_STATUS
     - RO
     - 0
     - command status
   * - 0x0020
     - CMD_RESULT0
     - RO
     - 0
     - first result
   * - 0x0024
     - CMD_RESULT1
     - RO
     - 0
     - second result
   * - 0x0030
     - MBIST_CONTROL
     - WO
     -
     - MBIST start
   * - 0x0034
     - MBIST_STATUS
     - RO
     - see fields
     - MBIST status

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 20 70

   * - bit
     - field
     - meaning
   * - 0
     - core_ready
     - the core is out of reset, the clear walk has ended and MBIST is neither draining nor running
   * - 1
     - cmd_busy
     - same as CMD_STATUS.busy
   * - 2
     - mbist_busy
     - same as MBIST_STATUS.busy
   * - 3
     - mbist_done
     - same as MBIST_STATUS.done

.. list-table:: CMD (write)
   :header-rows: 1
   :widths: 10 20 70

   * - bits
     - field
     - meaning
   * - 3:0
     - opcode
     - see the command table
   * - 15:8
     - conn
     - connection, for OPEN, CLOSE and READ_STATE

.. list-table:: CMD_STATUS
   :header-rows: 1
   :widths: 10 20 70

   * - bit
     - field
     - meaning
   * - 0
     - busy
     - a command is in progress
   * - 1
     - fail
     - the last command failed
   * - 2
     - overrun
     - a CMD write was ignored because busy was 1. Cleared by the next CMD write that is taken.

.. list-table:: MBIST_CONTROL (write)
   :header-rows: 1
   :widths: 10 20 70

   * - bit
     - field
     - meaning
   * - 0
     - start
     - 1 requests an MBIST run

.. list-table:: MBIST_STATUS
   :header-rows: 1
   :widths: 10 20 70

   * - bits
     - field
     - meaning
   * - 0
     - busy
     - a run is draining the block or testing
   * - 1
     - done
     - a run has finished since the last start or ``rst_n``
   * - 2
     - any fail
     - OR of the fail bits
   * - 27:16
     - fail
     - one sticky bit for each macro, see MBIST

Commands
~~~~~~~~

Software writes the arguments, then CMD. A CMD write that is taken sets busy. When the core has finished, busy clears, fail
gives the outcome and the result registers hold the results. A CMD write while busy is 1 is ignored and sets overrun.
Software must not write CMD_ARG0 or CMD_ARG1 while busy is 1, because the core reads them until it has finished. Results of
a command that returns none are not specified. Commands wait while ``rst_n`` is in effect, during the clear walk and while
MBIST drains or runs, and are carried out afterwards.

.. list-table::
   :header-rows: 1
   :widths: 8 16 38 38

   * - opcode
     - command
     - arguments
     - outcome
   * - 1
     - OPEN
     - conn, ARG0 = ``rcv_nxt``
     - A closed connection is opened with ``rcv_nxt`` from ARG0, an empty ring and ``anon_off`` 0. On an open connection it
       fails and changes nothing.
   * - 2
     - CLOSE
     - conn
     - Every buffer in the ring is returned as ABORTED in ring order and the connection is closed. Its ranges, waiting edge
       updates, edge report and error flag are cleared. Finishes after all of that, and also on a closed connection. See
       Connection close.
   * - 3
     - READ_STATE
     - conn
     - RESULT0 = ``rcv_nxt``. RESULT1 = {open in bit 31, count in 27:24, head in 22:20, ``anon_off`` in 15:0}. For a
       closed connection only open is specified.
   * - 4
     - XLATE_WRITE
     - ARG0 = host_page[31:0], ARG1 = {valid in bit 31, io_page in 27:16, host_page[37:32] in 5:0}
     - writes the translation of IO page io_page
   * - 5
     - XLATE_READ
     - ARG1[27:16] = io_page
     - RESULT0 = host_page[31:0]. RESULT1 = {valid in bit 31, io_page in 27:16, host_page[37:32] in 5:0}, other bits 0.
   * - 6
     - READ_COUNTER
     - ARG0 = index 0 to 15
     - RESULT0 = counter value. An index above 15 fails with RESULT0 = 0.
   * - others
     -
     -
     - finish at once with fail. An undefined opcode never sets busy, and fail reads 1 from the next transfer.

A CLOSE finishes only after every completion made before it has been taken from the completion port, so it waits for the
write responses of every command looked up before it and for ``cpl_ready``.

Counters
~~~~~~~~

Counters are 32 bits, wrap, and are cleared by ``rst_n`` only.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - index
     - counter
     - counts
   * - 0
     - segments placed
     - segments looked up and not dropped
   * - 1
     - checksum errors
     - segments dropped for their checksum
   * - 2
     - framing errors
     - segments dropped for their length or ``seg_tlast``
   * - 3
     - duplicates
     - segments with no byte at or above ``rcv_nxt``
   * - 4
     - closed drops
     - segments of a closed connection
   * - 5
     - window drops
     - segments ending more than 32,768 bytes above ``rcv_nxt``
   * - 6
     - no-page drops
     - segments dropped for lack of anonymous pages
   * - 7
     - bytes placed
     - bytes of the pieces counted in counter 8
   * - 8
     - pieces written
     - pieces whose write response was OKAY, counted when they reach completion
   * - 9
     - AXI errors
     - write responses of 2 or 3
   * - 10
     - translation misses
     - pieces not written for an invalid translation
   * - 11
     - refused posts
     - buffer and page posts refused
   * - 12
     - ranges dropped
     - out-of-order ranges that found no slot
   * - 13
     - aborted segments
     - segments dropped because MBIST started while they were part received
   * - 14
     - first error connection
     - bit 31 is set once a buffer piece has failed since ``rst_n``, and bits 7:0 give the connection of the first one in
       lookup order. 0 before one.
   * - 15
     - first error sequence
     - first byte of that piece, 0 before one


MBIST
-----

A run tests all twelve macros at once with March C- at core speed. It can be started by a write of 1 to
MBIST_CONTROL.start or through the TAP. The first start wins, and a start while busy is 1 is ignored.

A start clears done and the fail bits and sets busy. The segment stream and post port are closed (``seg_tready`` and
``post_ready`` low) and core commands are held. A segment that is part received is marked bad. The block then waits until
every complete segment that was waiting has been looked up and written, every write response has arrived and every
completion has been taken. Posts and edge updates that wait for lookup at the start are looked up during the drain, and a
refused post completes as REFUSED. The drain therefore needs the AXI4 slave to answer and ``cpl_ready`` to be given. No
burst is issued after the drain has ended.

The test runs over 2,048 addresses: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), with a solid background.
The 256-word macros act on addresses below 256 and wait at the others. Then done is set, busy is cleared and the clear walk
runs (2,048 cycles), after which the ports open again. The run from the start reaching ``clk`` to done takes fewer than 25,000
cycles when the drain is not held by the ports.

After a run every connection is closed, every translation is invalid, the page queue is empty and every connection error
flag is clear. Buffers and pages posted before the run are not completed. Software opens its connections, writes its
translations and posts again. The rest of a segment marked bad is accepted when the ports open and the segment is dropped
at its ``seg_tlast`` (counter 13).

Done stays until the next start or ``rst_n``. The fail bits seen through AHB-Lite and the TAP are valid only while done reads
1, and an AHB-Lite read or a Capture-DR of MBIST_STAT that shows done 1 always shows the fail bits of that run, also while
``rst_n`` is clearing done. MBIST_STATUS.busy reads 1 from the write of MBIST_CONTROL.start until the run has finished, and
done reads 1 from the next read on, so after a start one of the two always reads 1 and a read never shows both. Software
starts a run and polls until busy reads 0 and done reads 1.

.. list-table:: Macro index (fail bit)
   :header-rows: 1
   :widths: 10 50 40

   * - bit
     - macro
     - size
   * - 0
     - staging bank 0, low half
     - 256x128
   * - 1
     - staging bank 0, high half
     - 256x128
   * - 2
     - staging bank 1, low half
     - 256x128
   * - 3
     - staging bank 1, high half
     - 256x128
   * - 4
     - connection state
     - 256x64
   * - 5 to 8
     - descriptors 0 to 3
     - 256x128
   * - 9, 10
     - translation 0 and 1
     - 2048x39
   * - 11
     - range table
     - 256x128


TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. After ``trst_n`` or Test-Logic-Reset, IDCODE is selected.
Capture-IR loads 01 into the two low bits, and the two high bits are not specified. Data registers shift from bit 0. ``tdo``
changes on the falling edge of ``tck``.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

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
     - Update-DR with 1 requests an MBIST run. The captured value is not specified.
   * - 1001
     - MBIST_STAT
     - 15
     - captured at Capture-DR: bit 0 busy, bit 1 done, bit 2 any fail, bits 14:3 fail[11:0]
   * - 1111
     - BYPASS
     - 1
     - captures 0. Every other code also selects BYPASS.

An Update-DR of MBIST_CTRL with 1 while the previous TAP request is still being acknowledged has no effect.


Resets
------

No port accepts a transfer while the logic behind it is in reset. Each domain can be reset alone. STATUS and MBIST_STATUS
take the core's state through synchronizers and registers that no reset clears, so at power-up they show it from the
fifth rising edge of ``hclk`` after a rising edge of ``clk`` with ``rst_n`` low.

``rst_n`` alone
    The data path, queues, counters and MBIST state are reset. Staged segments, writes in flight and completions not yet
    taken are lost. The AXI4 slave and the segment source must be reset with ``rst_n``, since a burst or a segment cannot
    be finished across it. After release the clear walk closes all 256 connections, empties the ranges and invalidates every
    translation (2,048 cycles, about 2,050 after the pin rises), and the page queue is empty. Buffers and pages posted before
    the reset are never completed. ``seg_tready`` and ``post_ready`` rise when the walk ends, and a beat or post offered in that
    first cycle is taken. A core command that was issued and not finished before the reset is carried out after the walk, so
    it may be carried out twice. Every command leaves the same state when repeated, and a repeated OPEN reports fail. An
    MBIST start that was in its handshake at the reset starts nothing. The connection error flags are cleared.

``hresetn`` alone
    The registers return to their reset values at the first rising edge of ``hclk`` with ``hresetn`` low, and the core keeps
    running. While ``hresetn`` is low, ``ahb_hreadyout`` is 1 and transfers are ignored, and from that first edge on reads
    return 0. A read whose data phase is under way when ``hresetn`` falls returns the register. The first transfer
    after ``hresetn`` rises is answered normally, a write takes effect, and STATUS and MBIST_STATUS show the current state.

    A command in progress may or may not be carried out by the core, and its result is lost. CMD_STATUS.busy reads 0 after
    ``hresetn`` even while the core is still finishing such a command. Software waits for STATUS.core_ready and issues the
    command again. A CMD write after ``hresetn`` is taken at once and reaches the core only after the core has finished the
    interrupted command. An MBIST start from AHB-Lite that was in its handshake starts at most one run.

``trst_n`` alone
    The TAP goes to Test-Logic-Reset with IDCODE selected, and its MBIST request falls. A run in progress continues. A request
    that ``trst_n`` cuts short starts at most one run, and ``trst_n`` never starts one. The TAP follows ``tms`` from the first
    rising edge of ``tck`` after ``trst_n`` rises.


Requests that meet
------------------

Where two requests meet on one connection, word or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - A post and a segment of one connection in adjacent lookup slots
     - The second sees the first's change. If the post is looked up first, the segment's bytes inside the new buffer go to it. If
       the segment is first, bytes outside the ring go anonymous and the post is then judged against the new ``rcv_nxt`` and
       ``anon_off``. Both orders are correct. Which one happens depends on arrival (4 or 5 cycles after ``seg_tlast``, 1 or
       2 after the post) and on the post/segment alternation.
   * - Two segments of one connection in adjacent slots
     - The second sees the first's ``rcv_nxt`` and ring. A buffer that both pass completes once.
   * - Two posts into one descriptor word (ring positions 2i and 2i+1) in adjacent slots
     - Both are kept, in post order.
   * - An XLATE_WRITE and a piece that reads the same entry
     - The order is free. The piece sees the old or the new entry. Software must not change or invalidate the translation of
       an IO page while a buffer or anonymous page on it has not completed.
   * - An edge update and a segment of one connection
     - The edge update goes first when both wait, and the second sees the first's change. A segment whose bytes the update has
       passed is a duplicate for those bytes. An update whose edge the segment has reached changes nothing. Every byte is
       placed and every buffer completes once.
   * - MBIST started from the TAP and AHB-Lite in one cycle
     - One run. Both requests are acknowledged, and both interfaces show the same status.
   * - MBIST started while a run is busy
     - Ignored, the running test is not disturbed.
   * - MBIST started during the clear walk after ``rst_n``
     - The run is taken. The ports open only after the run and its own clear walk.
   * - MBIST started while a segment is part received
     - The segment is dropped at its ``seg_tlast`` after the run (counter 13). Complete segments that were waiting for lookup
       are placed before the test starts.
   * - A buffer post to a full ring
     - REFUSED, the ring is unchanged.
   * - A page post to a full page queue
     - REFUSED with ``cpl_anon`` 1.
   * - A buffer post starting below the floor (below ``rcv_nxt``, below the anonymous mark or below the ring's last end)
     - REFUSED.
   * - A segment of a connection with too few free pages
     - Dropped with no change (counter 6). Its retransmission is placed once pages have been posted.
   * - CLOSE and segments or posts queued before it
     - See Connection close. The segments and posts are looked up first, on the open connection.
   * - CLOSE and an edge update of the same connection
     - The CLOSE cancels the updates of the connection that are still queued. An update already offered to the lookup is
       looked up after the CLOSE, finds the connection closed and changes nothing. The CLOSE finishes only after it.
   * - CLOSE, then OPEN of the same connection number
     - Everything of the old connection has left the completion port when CLOSE finishes. Software issues OPEN only after
       CLOSE has finished, so nothing of the old connection can act on the new one.
   * - A failed buffer piece and later buffers of its connection
     - Every buffer of the connection completes as ABORTED until CLOSE, including buffers posted after the failure.
   * - A READ_STATE and a command of the same connection
     - READ_STATE returns the state left by every command looked up before it.
   * - A counter read and a counted event
     - The order is free. The value includes the events up to some cycle between the CMD write and the end of the command.
   * - ``rst_n`` with bursts in flight
     - The bursts are lost with the slave's reset. No completion is given for them.
