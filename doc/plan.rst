=====================================
Header-data split receive engine
=====================================

The engine takes the four 200 GbE receive streams of a DPU from the packet-processing cluster and writes them to
host memory. Every packet is cut at the header length that the parser supplies. Headers of one queue are packed
one after another into that queue's header ring, and each payload is placed in the queue's page region at the
queue's stride. When every byte of a packet has its write response, a 16-byte completion entry is written to the
completion ring of its port and queue.

The design has two levels. The partition ``hds_port`` serves one port. It is hardened once and placed four times
as ``u_port0`` to ``u_port3`` from west to east. The top ``hds_top`` contains the four partitions, the write
spine, the completion aggregator, the configuration router, the test access port and the BIST scheduler. The
process is ASAP7 and the clock is 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

Ports, registers and bit layouts are given in *Interface*. This document gives the behaviour behind them and
derives the main sizes.

Partition
=========

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Function
     - Storage
   * - ``hds_rx_in``
     - Registers the stream and its sideband at the pins, holds one skid entry behind the registered
       ``rx_tready``, and runs the free-running cycle counter.
     - one beat
   * - ``hds_split``
     - Cuts each packet at ``hdr_len`` into a header byte stream and a payload byte stream, and stops both at
       ``MAX_LEN``.
     - 2 x 256 bits
   * - ``hds_alloc``
     - Reads the queue context at the first beat, decides drop and start offsets, commits the advances after the
       last beat, serves context commands and clears the contexts after reset and BIST.
     - context SRAM, 256 x 128
   * - ``hds_rotator`` (two)
     - Byte rotator and merge register, one for headers and one for payloads.
     - 256 bits each
   * - ``hds_hdr_stage``
     - Header lines in two 64x256 SRAMs (even and odd lines) and a record region.
     - 4 KB
   * - ``hds_pay_stage``
     - Payload lines in four 256x128 SRAMs forming two 256-bit banks (even and odd lines) and a record region.
     - 16 KB
   * - ``hds_wr_master``
     - Forms bursts, drives AW and W, tracks ``BURSTS`` outstanding bursts, keeps the completion records and
       releases completions in packet order.
     - tracker, burst queue, W read-ahead, record FIFO
   * - ``hds_port_cfg``
     - Serves configuration requests from the top and holds the port registers and counters.
     -
   * - ``hds_mbist``
     - Starts the seven wrappers' March C- engines and gathers their results.
     -

The front (``hds_rx_in``, ``hds_split``, ``hds_alloc`` and ``hds_port_cfg``) delivers a beat stream to the back
(the rotators, the two staging units and ``hds_wr_master``). Each beat carries its count of header bytes and of
payload bytes and the packet's two start offsets. The last beat also carries the written length, the written
header length and the truncation flag. A beat reaches the back 4 cycles after it is registered at the pins, or 5
behind a one-beat packet. The front never stalls a beat that it has accepted, except for the one cycle after a
one-beat packet.

The back slows the input only through a hold level, which the front turns into ``rx_tready`` low one cycle later.
Up to 8 beats that were already accepted at the pins still reach the back after hold rises, so the back raises
it while it can still take them. The back also raises hold before the tracker, the burst queue, a record region
or a staging region can overflow, so a slow host or a long flush time lowers the input rate and loses nothing.
The thresholds are derived under Sizes and margins.

Packets
-------

A beat is 32 bytes, with byte i on ``rx_tdata[8i+7:8i]``. ``rx_tkeep`` is all ones on every beat but the last,
and on the last beat it is a run of ones from byte 0 with at least one byte. The queue and ``hdr_len`` are taken
from the first beat only.

The packet length L is the number of bytes up to and including the ``tlast`` beat. The written length is
``Lw = min(L, MAX_LEN)``. The header is the first ``Hw = min(hdr_len, Lw)`` bytes and the payload is the rest of
the written bytes, ``Pw = Lw - Hw``. Either can be empty.

Allocation
----------

The first beat carries the queue and ``hdr_len`` but not the length, which is known only at ``tlast``. The
allocator therefore works in two one-cycle stages. The start stage decides whether to drop the packet and fixes
both start offsets from the queue's context::

   hdr_start = (ring_offset + hdr_len > ring_size)  ? 0 : ring_offset
   pay_start = (page_size - page_offset < MAX_LEN)   ? 0 : page_offset

The commit stage, after the last beat, forms the advances::

   ring_offset' = hdr_start + Hw,                       set to 0 when >= ring_size
   page_offset' = pay_start + roundup(Pw, 2^stride_log2), set to 0 when >= page_size
   credits'     = credits - 1

All other fields keep their values. The payload advance is rounded to the stride one cycle before the commit, so
the commit stage holds only the 24-bit adds, the wrap compares and the selects. The start stage holds the bypass
mux, the room compares and the selects of the start offsets.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step for a packet whose first beat leaves ``hds_rx_in`` in cycle 0
   * - 0
     - The context of the queue is read. A read of a first beat wins the SRAM port.
   * - 1
     - The macro's registered output holds the word.
   * - 2
     - A read data register holds the word. The start stage uses it, or the forwarded commit, together with the
       beat at the output of the split.
   * - 3
     - The beat leaves on the back's input with its start offsets.

The commit of a packet is written into a write register, which writes the SRAM in the next cycle that has no
read. First beats come at most every second cycle, so a waiting write always finds a free cycle. A read does not
see a commit that still waits in the write register, nor one that is formed in the read cycle or the cycle
after. The newest such commit of the same queue is held in an override register and replaces the read data at
the start stage, so every packet sees the commits of all earlier packets of its queue. A same-queue follower of a
two-beat packet reads its context two cycles after the first beat, so the single-port context SRAM serves one
read and one write per packet.

A one-beat packet starts and commits in consecutive cycles, and a follower in the next cycle would start in the
commit cycle of its predecessor. The front therefore leaves one cycle empty after every one-beat packet. The
``rx_tready`` register sees a one-beat packet only one cycle after accepting it, so a second packet is accepted
before ``rx_tready`` falls and waits in the skid entry. Two one-beat packets in a row are accepted and followed by
two cycles with ``rx_tready`` low, which is still one packet every two cycles.

Wraps
-----

A header is never split at the end of its ring. When ``hdr_len`` bytes do not fit before ``ring_size``, the
header starts at offset 0 and the bytes left at the end of the ring are not written. The fit check uses ``hdr_len``
rather than ``Hw`` because the length is not known at the first beat. A payload starts at offset 0 when less than
``MAX_LEN`` remains in the page region, so a payload never runs past ``page_size``. The advance of the page
offset is the payload rounded up to the stride, so every payload starts on a stride boundary.

Software must set ``ring_size`` to at least 256 and ``page_size`` to a multiple of the stride and at least
``MAX_LEN``. The outcome for other values is not specified. ``stride_log2`` values 13 to 15 act as 12.

Drops and credits
-----------------

A packet whose queue has ``enable`` at 0, or ``credits`` at 0, at its first beat is dropped whole. It is still
accepted at full rate, writes nothing, changes no context and produces no completion. Its beats never reach the
back. It counts in ``CNT_DROP_DISABLED`` when the queue is disabled and otherwise in ``CNT_DROP_CREDIT``. Every
accepted packet spends one credit at its commit. Because the credit test sees the commits of all earlier packets,
a queue with n credits accepts exactly n packets until it gets more. ``GRANT`` adds to the credits and saturates
at 65,535.

Truncation
----------

A packet uses one value of ``MAX_LEN`` for its payload start and its truncation, taken with its first beat as
*Interface* gives under Requests that meet. Bytes beyond ``MAX_LEN`` are discarded. The packet is still accepted
at full rate up to its ``tlast`` beat. The beats after ``Lw`` is reached go to the back with zero header and
payload counts, and the ``tlast`` beat carries the lengths. The completion has ``truncated`` set. The context
advances by the written bytes only. ``CNT_TRUNC`` counts truncated packets that are not dropped.

Host addresses
--------------

The host address of a byte is formed by concatenation::

   {PORT_BASE[14:0], queue[7:0], region, offset[23:0]}

with region 0 for the header ring and 1 for the page region. Each region of a queue can therefore be up to
16 MB. Because the base sits above bit 33 and a burst stays inside one 256-byte block, no burst crosses a 4 KB
boundary.

Lines
-----

Each rotator packs its stream into 32-byte lines. A line is closed when one of these holds:

* it is full,
* the stream's next bytes do not continue it (another queue, a wrap to offset 0, or a gap left by the stride),
* ``FLUSH_TIME`` cycles have passed since its first byte, checked in a cycle without a beat of that stream.

A closed line is sent once, with ``wr_wstrb`` marking exactly the bytes that it carries. A line can carry bytes of
several packets of one queue. A line that was closed early can be opened again at the same address when the next
packet of its queue continues it, and it is then sent a second time with only the new bytes in its strobes. Every
written byte of an accepted packet is therefore sent exactly once.

A partial line is written to staging with its end lane (1 to 31) in its last byte, which its strobes never
cover. The write channel forms the strobes from that byte, so a partial line needs no strobe field of its own and
can sit inside a burst. A line closed by a discontinuity is marked as followed when the new line is of the same
queue, starts at byte 0 and has the next line address. This is the case of a payload whose last line is the last
one before the next stride boundary.

Each rotator reports its closed lines to the write master as close events through a queue of 12 per stream. A
close event holds the line address, the queue, the first lane, the full and followed flags and the age of the
line. A discontinuity (a wrap, a queue change or a stride gap) can close two lines of one stream in one cycle, the
partial line that it ends and the new beat's line when that one is already full, while the burst former takes one
event per cycle.

Bursts
------

Closed lines of one stream are gathered into bursts of 1 to 8 lines of one queue, at consecutive addresses inside
one 256-byte aligned block. ``wr_awaddr`` is the address of the first line and ``wr_awlen`` is the number of lines
less one. A burst is closed when one of these holds:

* it has 8 lines, or its last line is the last of the block,
* its last line is partial and not followed (closed by the flush time, a queue change, a region wrap or a stride
  gap of more than one line),
* the stream's next closed line does not continue it (another queue, another address, or a line that does not
  start at byte 0),
* ``FLUSH_TIME`` cycles have passed since the first byte of its first line.

A burst keeps a partial flag for each of its lines. For a flagged line the W output clears the strobes from the
end lane up, and for the first line of a burst it clears them below the first lane.

``FLUSH_TIME`` counts from a line's first byte both for the close of the line and for the issue of its burst.
With every ready input high and a free tracker entry, a burst that waits for the flush time is presented on
``wr_awaddr`` ``FLUSH_TIME`` + 10 cycles after ``rx`` takes the beat that carries its first byte, and on
``wrN_awaddr`` at the top one cycle later. One more cycle is added when that beat follows a one-beat packet, for
each close event or formed burst queued ahead of it, and for each beat that extends its first line from
``FLUSH_TIME`` on without filling it.

Formed bursts wait in a queue of 32. The address of a burst is presented on ``wr_awaddr`` (``wr_awvalid``) no
later than its first beat on ``wr_wdata`` (``wr_wvalid``), and its W beats can be taken before the AW handshake
while ``wr_awready`` is low. At the top the spine's AW slice holds up to two addresses, so while ``wrN_awready``
is low the W beats of the next burst can also come ahead of its address. The partition uses one AXI ID, so
responses return in order and the tracker is a FIFO of ``BURSTS`` entries, each held from AW issue until its
response has passed the input register.

Staging
-------

Header lines go to the header pair and payload lines to the payload pair, even lines to one bank and odd lines to
the other. Each bank is a single-port SRAM, so a pair serves two accesses in a cycle only when they fall on
different banks. Each pair is split into a data region and a record region.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Pair
     - Lines
     - Data lines
     - Record lines
   * - header
     - 128
     - 44 (words 0 to 21)
     - 84 (words 22 to 63), 168 records
   * - payload
     - 512
     - 256 (words 0 to 127)
     - 256 (words 128 to 255), 512 records

An open header line (the partial last line of a header) waits in the merge register for up to 2 cycles for a
same-queue follower to complete it. If no follower completes it in that time, it is written through to the SRAM
as a whole word and rewritten when a later packet of the same queue completes it. The burst former never sends a
line that is still open.

Line writes of both rotators always win their bank. An urgent record line (see Completions) comes next, then a
record read-back from the payload pair, then the W reads, then a patient record line, then a record read-back from
the header pair. The W reads fill a read-ahead queue of 6 lines with up to
two reads a cycle, one in each bank. A single read per cycle could not make up a cycle lost to a write when W runs
at exactly one beat per cycle, and two can. An entry of the queue holds the line, its first lane and three flags
(first line of its burst, partial, last line of its burst), and the strobes are formed at the W output register.

The queue was 4 lines deep at first. In the stress run the write channel carries one beat per cycle plus the
unused tail line at each ring wrap, so every W cycle lost to a bank collision stays behind as staged lines. With 4
lines the queue ran dry after collisions (28 idle W cycles in 3,000 with lines ready), the header data lines crept
from 14 to 25, and the header hold cut the input to 0.9950 beats per cycle. With 6 lines the run holds one beat per
cycle, as it did with 8.

Completions
-----------

A completion record is made at the last beat of every accepted packet. It holds the entry's fields and, for each
stream, the sequence numbers of the first and last line that hold the packet's bytes. Records keep their order
through an 8-entry register FIFO, the record regions and a two-record assembly (an assembly register and a spill
line):

* While both record regions are empty and the FIFO has room, a record goes straight into the FIFO.
* Otherwise records are paired into a 256-bit record line. Each record region is two rings, one in each bank
  (42 lines each in the header pair, 128 in the payload pair). Each pair notes the ring that its last record line
  took, and its next record line prefers the other ring. Lines are read back in the order they were written, so
  while a pair's lines alternate, its two rings differ by at most one line and the whole record region is usable.
* A waiting record line is patient while, were it not written in that cycle, three or more cycles would still
  come before the next line can be formed, or two while both header rings have room. The next line is formed
  when a record meets a record in the assembly register, so the bound follows from the assembly register, the
  record of the cycle and the records one and two cycles ahead (the front's first delay stage and the
  allocator's output register). A patient line goes after the W reads, and only to the preferred ring of the
  pair holding fewer staged data lines, if that ring has room and no line write, W read or payload read-back
  takes its bank. Otherwise the line is urgent. It goes ahead of the W reads to the pair holding fewer staged data lines,
  into a ring with room whose bank no line write takes, the preferred ring when both banks qualify. It goes to
  the other pair when the preferred pair has no such ring. A pair is open while both its rings have 10 or more
  free lines. In an open pair an urgent line leaves the W reads of the cycle their banks if a free bank with
  room is left over, and while both pairs are open it may go to the other pair for one. The line counts are
  compared a cycle early and registered, so the pair choice can be one cycle old.
* Two records come in consecutive cycles only as the last beat of a longer packet followed by a one-beat
  packet, and the front leaves the cycle after a one-beat packet empty, so records never come in three cycles in
  a row. Line writes take both banks of a pair only when a stream closes an open line in the cycle that it
  completes another. The header stream does so only at a packet's first beat, never in two cycles in a row, and
  the payload stream in at most two cycles in a row. In any three cycles a pair with room in both rings
  therefore has a free bank at least once, and in any two cycles the header pair does. Only a record line's own
  write fills a ring, and the hold keeps one pair with room in both rings (Data regions and hold), so a line
  that turns urgent with three cycles left, or two while both header rings have room, is written before the next
  one is formed. The Murphi model ``formal/record.m`` checks this over every arrival of records, line-write
  pattern and ring state within those bounds, and three seeded faults of the rule are each found. The write
  master asserts the bounds themselves and that no waiting line is overwritten.
* A record line therefore takes a bank from a W read only when the next line could otherwise be formed first
  and no other bank is free. At ``hdr_len`` 1 and a ``FLUSH_TIME`` of 128 the header record rings are full most
  of the time, and a patient line waits for a header ring to gain room, where an urgent line would go to the
  payload pair ahead of the W reads. A pair that is not open keeps strict alternation, because at small header
  lengths all 84 header record lines can be in use (Flush time and record regions), and a header ring
  that filled first would send record lines to the payload pair, where the W reads keep both banks busy.
* A location FIFO of 340 entries (84 plus 256 record lines) notes the pair and bank of each record line. Lines are
  read back in order into the FIFO. A location is stored one cycle after its record line is written, and a
  read-back in that cycle takes it from the holding register. A read-back from the payload pair goes ahead of the
  W reads: at small header lengths the W reads leave a payload bank free only now and then, and every record line
  behind it waits. A read-back from the header pair comes after the W reads and a patient line.

The record at the head of the FIFO is released on ``cpl_entry`` when the last line of each of its streams has its
response. Responses return in order, so a count of acknowledged lines per stream is enough. Line sequence numbers
are 12 bits and are compared within half their range, so the back holds the input while a stream has 1,024 or
more lines beyond the last line of its newest released completion. Completions of a
partition leave in packet order, which is the order of acceptance at the pins.

A write response with ``wr_bresp`` other than 0 counts once in ``CNT_WR_ERR``. Its burst's lines are added to the
stream's list of errored line ranges, which holds 4 ranges per stream. A range that continues the newest one is
merged with it. When the list is full, the newest range is widened to the new burst's last line, so the lines
between two errored bursts are treated as errored too. A completion has ``write_error`` set when one of its lines
lies in a listed range, and ranges older than the record at the head are dropped. Every packet with bytes in an
errored burst is therefore reported, and when errored bursts of one stream pile up while the list is full, a
packet between two of them can also be reported with ``write_error``. The bytes are not written again and the
completions are released as usual.

Counters
--------

The six counters of a partition and the two of the top are 32 bits wide, wrap, and are cleared by a reset of the
clk domain. ``CNT_PKTS`` counts accepted packets, the two drop counters count dropped packets, ``CNT_TRUNC``
counts truncated packets that are not dropped, ``CNT_WR_ERR`` counts write responses with an error and
``CNT_CPL`` counts completions taken by the top. At the top, ``CNT_CQ_LINES`` counts completion lines sent and
``CNT_CQ_ERR`` completion writes with an error response.

Configuration commands
----------------------

The context of a queue is read and written through ``CTX_LO``, ``CTX_HI`` and ``CTX_CMD``. A context command is
served only at a packet boundary. While it waits, the partition takes the rest of an open packet one beat every
two cycles, because the ``rx_tready`` register cannot stop in front of a first beat that it has not yet seen. Once
acceptance has stopped at a boundary, no beat is left in the front and no commit or write is pending, the command
reads the context, registers it, modifies it and writes it back. The read-modify-write takes 4 cycles with
acceptance stopped, and the response is sent after the write. Every packet that started before the command
therefore sees the old context and every later packet the new one, and a command never races a packet of its
queue.

A whole-word ``WRITE`` is refused with an error when the stored ``enable`` is 1, so software disables a queue,
lets it drain, rewrites it and enables it. ``GRANT``, ``ENABLE`` and ``DISABLE`` are allowed on a queue in
flight.

``PORT_BASE`` must be changed only while every queue of the port is disabled and no packet is in flight. The
outcome of a change under traffic is not specified. ``FLUSH_TIME`` can be changed at any time and only moves the
time at which lines and bursts are sent.

Top
===

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Unit
     - Function
     - Storage
   * - ``hds_spine``
     - One full-throughput register slice (``hds_slice``) on AW, W and B for each partition, in the south band.
     - 4 x about 700 flops
   * - ``hds_cpl_collect``
     - One collect stage (``hds_collect_stage``) under each partition. Carries completion entries to the west end
       on a bus two entries wide with port tags, one register stage per partition pitch, and sends an entry only
       against a credit of its port. Partition 0 has a lane of its own on the last hop.
     - 2 entries per stage
   * - ``hds_cpl_agg``
     - One line unit (``hds_cq_line``) per port with its ring pointers, then 64-byte line assembly, line staging
       and the completion AXI port.
     - two 64x256, four 256x32
   * - ``hds_cfg_router``
     - Decodes configuration packets, sends requests to the partitions and the top registers
       (``hds_top_cfg``) one at a time and returns the responses.
     -
   * - ``hds_tap``
     - IEEE 1149.1 TAP with IDCODE, BYPASS, MBIST_RUN and MBIST_RESULT.
     - tck domain
   * - ``hds_bist_sched``
     - Starts all 34 March C- runs at once and gathers pass, fail and first failing address in the clk domain.
     -
   * - ``hds_mbist``
     - Starts the top's six wrappers and gathers their results.
     -
   * - ``hds_reset_pipe``
     - Balanced register pipeline from the reset synchronizer to the partitions, the spine and the top's logic.
     -
   * - ``hds_clock_mux``
     - Root clock mux at the middle of the south edge.
     -

The ingress has buffers only between the top's north pins and the partitions. The write ports pass through the
spine slice. The other south and west ports are registered in the top.

The partition does not register ``wr_awready``, ``wr_wready`` and ``cpl_ready`` at its pins. Each drives only the
load enable of its output register and the pop of the small queue behind it, because with a registered ready a
full-rate sender cannot hold VALID and data stable without losing every other cycle. These three inputs must
therefore come straight from a register of the top. The spine slice's input ready and the collect stage's
``cpl_ready`` are such registers.

Completion bus
--------------

Each partition's completion port meets a collect stage in the south band under it. The stage takes an entry while
it holds fewer than two, fills in the port field, and drives ``cpl_ready`` from a register that is low while the
stage is full, while the top clears its ring pointers and during BIST. The bus carries the low 82 bits of each
entry, because bits 125:82 are zero and the aggregator sets ``valid`` and ``phase``. It has one register stage per
partition. The stages of partitions 3, 2 and 1 share two lanes. Each puts its oldest entry into a free lane of the
word that passes from the east, and only against a credit. The stage of partition 0 passes the shared word on
unchanged and sends its own entries on a third lane, so the last hop into the aggregator is three entries wide
(246 bits). Each port has a queue of 4 entries in the aggregator and 4 credits at its stage, and a credit returns
when the aggregator takes an entry out of that queue. The bus therefore never stalls, and a port whose ring lookup
is slow cannot hold up the others.

At full rate the four partitions produce 4 x 0.5 = 2 entries per cycle, which is exactly the capacity of two
lanes. When partition 0 merged last onto the shared word, it got only the lanes that partitions 1 to 3 left free.
A slot that went unused further east was lost for good, and the whole shortfall fell on partition 0. The shared
lanes now carry 1.5 entries per cycle at full rate and partition 0's lane 0.5.

Completion rings
----------------

There are 1,024 completion rings, one for each port and queue. The pointer of a ring is a 16-bit free-running
line count, held in the port's 256x32 SRAM at the address of the queue. The line index is the count modulo
``2^CQ_RING_LOG2``, and the entry's phase bit is bit ``CQ_RING_LOG2`` of the count, so it flips at each pass
around the ring. A line is 64 bytes and holds 4 entries of one ring (slot k on ``cq_wdata[128k+127:128k]``).

Each port's line unit keeps one open line and the count of the last ring that it used. It closes the line when it
holds 4 entries, when the next entry of that port is for another queue, or when the line has been open
``CQ_FLUSH`` cycles. Unused slots are written as zero and real entries have ``valid`` set. A closed line is
written to::

   cq_awaddr = {CQ_BASE[17:0], port[1:0], queue[7:0], line_index[13:0], 6'b0}

as a one-beat burst. The count of a ring is incremented once per line and held in the unit while the ring stays
the same. When an entry is for another ring, the unit writes the old ring's count back and reads the new one,
which arrives two cycles later. A new ring is not looked up in the cycle in which its predecessor's count arrives,
because the write-back data would then depend on the read data in one cycle. When every entry changes ring, one port therefore closes at
most one line every 3 cycles. Four ports can then offer 4/3 lines per cycle, more than the completion port's one
line per cycle, so the lookup sets no bound of its own when all ports are busy.

In scan mode the pointer SRAM is blocked, so no count is written back, and a ring that is looked up takes the
count held for the ring it replaces, without a line that closes in the cycle of the lookup. The stored counts
keep the values last written back in function mode, and the count held when scan mode ends is written back when
its ring is next replaced.

Closed lines of the four ports are taken in turn. A line goes straight to the completion port when the 64-line
staging FIFO is empty and the port's skid register is free. A line that the port refuses waits in the skid
register, and no other line is offered until it has moved to the port registers. ``cq_awready`` and
``cq_wready`` therefore reach only the port and skid registers, and the staging decisions use the registered skid
flag. Otherwise it waits in the staging, whose 512-bit words are formed by
the two 64x256 SRAMs side by side. Reads win the staging macros, so a backlog drains at the port's rate. The line
address travels through the staging in bits 123:82 of slot 0, which are reserved in the entry, and these bits are
cleared at the pins. Lines of one ring are written in order. Lines of different rings can be written in any
order. A response with ``cq_bresp`` other than 0 counts in ``CNT_CQ_ERR`` and the line is not written again.

Configuration router
--------------------

Configuration packets arrive on ``cfg_in`` and responses leave on ``cfg_out``. The router serves one request at a
time in arrival order. A request for a partition goes out on that partition's ``cfg_req`` handshake, and the
router sends the next request only after that partition's response. Requests for target 4 go to the top's own
registers. Both configuration streams pass a register slice (two entries, registered ready) at the west pins, and
each partition's response is registered at the router, because the farthest partition is a strip length away.
These registers add three cycles to a partition request's turnaround and two to a local one, which the interface
leaves open.

Reset
=====

Every register of the clk domain has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous
one. ``rst_n`` enters beside ``clk`` at the middle of the south edge, passes a two-flop synchronizer and reaches
each partition, the spine and the top's logic through a register pipeline of equal depth. Every branch therefore
enters and leaves reset in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Value
   * - Minimum ``rst_n`` low time
     - 32 cycles of ``clk``
   * - Latency from ``rst_n`` falling at the pin to quiet ports
     - at most 8 cycles
   * - Context clear after reset (each partition)
     - 256 cycles, with ``rx_tready`` and ``cfg_req_ready`` low until it is done
   * - Ring pointer clear after reset (top, four SRAMs in parallel)
     - 256 cycles, with ``cfg_in_tready`` and ``cpl_ready`` low until it is done

From the 8th cycle after ``rst_n`` falls at the pin until reset ends, no port accepts a transfer and every VALID
and READY output is low. The packet-processing cluster and the host interface are held in reset through the same
window, so neither side sees a transfer that the other has abandoned. The 32-cycle minimum leaves at least 24
cycles of quiet ports after the reset has reached every branch.

A reset of the clk domain alone discards everything in flight: packets, staged lines, records, open bursts and
completions. Outstanding host bursts are abandoned. Registers return to their reset values, the counters to 0 and
BIST done to 0. The BIST results return to 0 after reset ends, once the TAP has seen done low (two rising edges of
``tck``, or ``trst_n`` low). After reset ends, every context word and every ring pointer is cleared by hardware, so
every queue starts disabled with no credit and every ring at line 0. A configuration request that arrives during
the clear waits for READY and is then served normally.

``trst_n`` resets the TAP alone, asynchronously, as IEEE 1149.1 requires. The instruction returns to IDCODE.
Traffic, a BIST run in progress and the BIST results are left untouched, and a TAP reset never starts a BIST run.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mode
     - Clocks
     - Case analysis
   * - func
     - ``clk`` 1.0 ns, and ``tck`` 40 ns at the top
     - ``scan_mode`` 0, ``scan_en`` 0, and ``scan_clk`` 0 at the top
   * - shift
     - ``scan_clk`` 10 ns (through the root mux at the top, on port ``clk`` at the partition), and ``tck`` 40 ns
       at the top
     - ``scan_mode`` 1, ``scan_en`` 1, and ``trst_n`` 0 and ``clk`` 0 at the top
   * - capture
     - ``clk`` 1.0 ns, and ``tck`` 40 ns at the top
     - ``scan_mode`` 1, ``scan_en`` 0, and ``trst_n`` 0 and ``scan_clk`` 0 at the top
   * - mbist
     - as func
     - as func

Setup is checked at SS, 0.63 V, 100 C with 5% on-chip variation, and hold at SS and FF. Clock uncertainty is
30 ps for setup and 8 ps for hold in every mode. The mbist mode has the same clocks and case analysis as func,
because the March C- engines take their macros through a register (busy) and not through a pin, so every BIST path
is already timed in func. It is kept as a mode of its own so that each of the four modes is signed off under its
name. The idle clock port of each mode is set to 0 so that every input is either timed or static.

``clk`` enters at the middle of the south edge, where ``hds_clock_mux`` selects ``scan_clk`` while ``scan_mode``
and ``scan_en`` are both 1. The tester stops both clocks while ``scan_en`` changes. A balanced trunk in the south
band feeds each partition's ``clk`` pin, at the middle of its south edge, and the west end with equal delay. The
partition trees are built to one insertion delay and the top's port and spine registers are balanced to it. Port
budgets count from the mean clock arrival at the port registers, so these registers must lie within the clock
check's window of the mean at both levels.

The tree builder balances a partition's ``clk`` pin against the longest insertion delay of its timing view
(242 ps at SS), while the partition's registers sit near the middle of its shortest and longest (217 ps). Left
so, the partitions' registers were clocked 38 ps ahead of the top's own (mean 589 ps against 628 ps in flat
timing), and flat timing, whose mean arrival is mostly the partitions', charged that to every top port. After
the tree, the top's tree stage therefore puts delay buffers at each partition's ``clk`` pin until the pin's
arrival plus the view's middle insertion lies within half a buffer delay (10 ps) of the top registers' mean
arrival at SS. One ``BUFx4`` on each pin brings the partitions to within 0.5 to 6.2 ps of it. The partition has the one clock port ``clk``, and its shift
constraints name the clock on it ``scan_clk``.

``tck`` is asynchronous to ``clk`` and ``scan_clk``. The BIST request crosses into ``clk`` through a two-flop
synchronizer. The done flag crosses back through a two-flop synchronizer clocked by ``tck``, and the results, held
in the clk domain, are sampled only when the synchronized done is 1 on two rising edges of ``tck`` in a row. The
synchronized done returns to ``clk`` through a third two-flop synchronizer, which reset and every start clear. The
scheduler clears the results only while done is 0 and this returned flag, sampled after the clear, is 0 as well.
A capture therefore reads the results of a finished run or zeros, and never the results while they change.

Timing exceptions
=================

The constraints hold the exceptions below and no others, each with its reason beside it. Case analysis and the
idle clock ports are given under Clocks and modes.

.. list-table::
   :header-rows: 1
   :widths: 8 13 20 21 38

   * - Level
     - Modes
     - Paths
     - Exception
     - Reason
   * - both
     - func, capture, mbist
     - from ``scan_in[*]``, to ``scan_out[*]``
     - setup multicycle 10, hold multicycle 9
     - Nothing launched from ``scan_in`` is captured and ``scan_out`` is not read outside shift (see below).
   * - top
     - every mode
     - from ``rst_n``
     - maximum delay 1 ns without clock latency, no hold check
     - ``rst_n`` is asynchronous and enters only the two-flop synchronizer beside its pin. The synchronizer's first
       stage has no hold requirement against it.
   * - top
     - every mode
     - ``tck`` to ``clk`` and ``clk`` to ``tck`` (``scan_clk`` in place of ``clk`` in shift)
     - maximum delay 1 ns without clock latency, no hold check
     - The run request, the done flag and the TAP's synchronized done cross through two-flop synchronizers, and the
       results are held in the clk domain and read only after the synchronized done. Each crossing is bounded,
       not timed against the source edge.
   * - top
     - func, mbist
     - from ``trst_n``
     - maximum delay 10 ns (a quarter of the ``tck`` period) without clock latency, no hold check
     - ``trst_n`` clears the TAP asynchronously beside its pin, and an asynchronous clear from a pin has no removal
       requirement against ``tck``. In shift and capture ``trst_n`` is held at 0.

An input delay of 0 on ``rst_n`` and ``trst_n`` gives the maximum delay a start. It has no reference pin, because
the bound ignores clock latency. The arcs of the SRAM macros are derated by 10% either way in every mode, in place
of the 5% of the cells, because the kit's SRAM views are typical only. This is a margin and not an exception.

Scan ports outside shift. In func, capture and mbist, ``scan_en`` is held at 0 by case analysis, so every
``SDFH`` flop selects its D input and nothing launched from ``scan_in`` is captured. ``scan_out`` only repeats the
last flop of each chain (through its lockup latch in a partition), and the tester reads it only in shift. These
paths therefore carry nothing that is used in these modes. They get the ten core cycles of one shift period
instead of a false path, which keeps them bounded, and the hold multicycle of 9 keeps the hold check at the launch
edge. Without the multicycle a partition's scan outputs could not meet the 500 ps output delay in a 1 ns mode,
because the lockup latch that ends each chain opens at the falling edge. The scan capture simulation
(tests/scan, ``make scan-sim-port`` and ``make scan-sim-top``) holds ``scan_mode`` at 1, drops ``scan_en`` to 0,
gives one capture edge at 1 ns and unloads every chain while the next pattern is shifted in. In shift, the only
mode in which the scan ports are used, they keep their full budgets (Port budgets).

Test
====

Scan
----

The clk domain has full scan. Each partition has 16 chains and the top has 8, so the top's ``scan_in[71:0]`` and
``scan_out[71:0]`` serve 72 chains. Bits 16n to 16n+15 belong to partition n and bits 64 to 71 to the top. The
chip's compressor sits outside the block and drives them. Chains of one level are balanced within 2% of each
other.

The flops are swapped to ``SDFH`` scan cells after the floorplan and stitched in placement order after a first
global placement. The partition's RTL has the scan ports only, with ``scan_out`` tied to 0. The top's RTL passes
``scan_in[63:0]`` to the partitions and their ``scan_out`` to ``scan_out[63:0]``, and ties ``scan_out[71:64]`` to
0 until its own chains are stitched. A lockup latch (``DLLx1``) ends every partition chain at the partition
boundary. It opens on the falling edge, so the scan-out path to the top's pin has half a shift period less the
4 ns budget, and it must keep at least 5% of the shift period (0.5 ns) as margin. No chain ends on the first stage
of a synchronizer.

The tck domain (TAP controller, instruction register and data shift registers) is left out of scan. It runs on
its own 25 MHz clock and holds the test mode, and on a 100 MHz chain its flops would lose bits. ``trst_n`` is held
low in shift and capture, so this domain stays quiet.

Clock gates are ``ICGx*`` cells behind ``hds_clock_gate``, with ``scan_en`` on the test enable, so every flop
shifts. The design has no clock gate at present. In scan mode the SRAM wrappers force the macro's chip enable
to 0 and return a shadow register on the read data. The shadow loads the write data while ``scan_mode`` is 1,
so no unknown value leaves a macro in capture, the contents are not disturbed, and the logic behind the read
port starts at a clock edge in capture as it does in function. The shadow adds 1,152 flops per partition and
640 at the top, and its mux lies inside the read path's budget.

Memory test
-----------

Each SRAM wrapper contains a March C- engine (w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0) over every word
with all-zero and all-one data. It runs at the full clock rate with one access per cycle and compares the read
data one cycle later. Each engine records pass or fail and the first failing address. A run of the 256-word macros
takes 10 x 256 = 2,560 cycles, and all 34 macros run in parallel.

The ``MBIST_RUN`` instruction of the TAP starts all 34 engines at once and ``MBIST_RESULT`` shifts out the done
flag and all 34 results. Update-DR of ``MBIST_RUN`` with the bit at 1 produces a run request one ``tck`` period
long. The request is a pulse rather than a toggle, because ``trst_n`` clears the TAP's registers asynchronously
and a toggle cleared in this way would start a run. A TAP reset therefore never starts a run. The instruction
register and the run request update on the falling edge of ``tck``. The scheduler synchronizes the request into
the clk domain with two flops and starts every engine on its rising edge. The partitions' busy and done flags
take one more register at the scheduler, for the same distance as the configuration responses.

A run starts only on a drained engine, as *Interface* gives under Requests that meet. While the macros are
tested, the partitions and the top hold ``rx_tready``, ``cfg_req_ready``, ``cpl_ready`` and ``cfg_in_tready``
low and start no write or completion. BIST destroys the contents of the macros, so after every run each partition
clears its contexts and the top clears its ring pointers as after a reset. A netlist simulation of each level runs
BIST clean and with one faulty macro model.

Protocol models
===============

Two Murphi models check the ordering rules of the partition: one of the allocator pipeline, cycle by cycle, and
one of write responses against completion release. ``make model`` translates each with rumur, compiles the C with
``gcc -O2 -mcx16`` and runs it with 4 threads. Idle fields are undefined to keep the state count down. Deadlock
detection is off, and progress is checked by liveness properties instead. The same target then runs four seeded
faults, each a one-line change of a model, and fails if any of them is not found.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Model
     - Size
     - Run
   * - ``formal/alloc.m``
     - two queues, offsets modulo 4, up to 2 credits, packets of 1 to 3 beats, GRANT, ENABLE and DISABLE commands
     - 59,584 states, under a second
   * - ``formal/completion.m``
     - three packets, two streams, lines 0 to 4, a tracker of 2 bursts of up to 2 lines, 2 errored ranges per
       stream
     - 6,936,071 states, about two minutes

Allocator model
---------------

The model holds the ingress, the single-port context SRAM (a first beat's read wins, then a command, then the
write), the start with its bypass from the commit and from the pending write, the commit, the write register and
the command's read-modify-write. It checks that every first beat and every command sees the context that handling
the packets one after another would give, that the SRAM matches that context whenever the pipeline is idle, that
two packets are never open at once, that the write register never overruns, and that every command is served. It
leaves out the RTL's extra register after the context read, truncation, the wrap compare, the READ and WRITE
commands, more queues and longer runs.

The model shows that both the stall cycle after a one-beat packet and the bypass from the pending write are
necessary. Without the stall two packets are open at once, and without the bypass a follower starts from a stale
context. Commands are served only at packet boundaries with the pipeline empty, which is what the RTL does.

Completion model
----------------

The model lets packets end with their bytes inside a line, closing a line or crossing into the next one, in
either stream. Open lines are closed at any time (flush time, queue change or wrap). Closed lines are issued in
order as bursts into the tracker, responses return in order with or without an error, and the oldest record is
released once every line that holds its bytes has its response. It checks that completions leave in packet order,
that no line is issued before it is closed, that no completion leaves before its responses, that every packet with
an errored line is reported, that a packet is reported without an errored line only after a range was widened,
and that every completion leaves. It leaves out the record regions and the staging (records wait in a plain FIFO
of three), all timing, the wrap of the line sequence numbers, more packets and longer runs.

The model found that a bounded list of errored ranges overflows when errored bursts of one stream pile up while
the oldest record waits for the other stream. The decision is that a full list widens its newest range, so a
packet between two errors can also be reported with ``write_error``, and a completion never reports fewer errors
than the truth. The RTL does the same with 4 ranges per stream.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - alloc
     - No error found, 59,584 states, 237,632 rules fired, 0 s
   * - completion
     - No error found, 6,936,071 states, 21,888,742 rules fired, 122 s
   * - alloc without the one-beat stall
     - assertion "two packets open"
   * - alloc without the bypass from the pending write
     - assertion "stale context at the first beat"
   * - completion with error ranges matched without their lower bound
     - assertion "write error reported without a widened range"
   * - completion released without waiting for the payload stream
     - assertion "completion before its write response"

Each counterexample is a bench case, listed with its coverage in the design review.

Floorplan
=========

The block is a 6:1 strip running east to west between the packet-processing cluster (north) and the host
interface (south). The outline is set from the cell area at placement.

Partition outline
-----------------

The partition's macros stand upright in one row between a north logic band (ingress, split, allocator inputs,
rotators) and a south logic band (write master, tracker, completions, configuration, BIST). Both bands must hold
their pipelines at 46% utilization, counted over the core less the macros. The first cut of the plan was about
170 x 118 um, from the 84 um of the 256x128 macros, 2 um halos, a north band of about 14 um and a south band of
about 16 um.

The two header SRAMs are stacked, and together they are 93.6 um tall, so they and not the 256x128 macros set the
row. The macro row with three logic columns of at least 19 um (15 um of rows and two halos) sets the width::

   height = 14 + 2 + 93.6 + 2 + 16                 = 127.6 um
   width  = 33.25 + 5 x 16.72 + 3 x 19.1           = 174.2 um

With a 1 um margin on each side the partition is about 176 x 130 um. The review estimated about 16 um for the
north band's 2,760 flops and rotator muxes, so the trial placement's congestion map must confirm the 14 um north
band.

Synthesis makes this outline too small. The current RTL gives 18,305 um2 of cell area with the seven macros,
which take 10,135 um2, so the logic alone is 8,170 um2 and needs about 17,800 um2 at 46%::

   logic    = 18,305 - (5 x 16.72 x 84.0 + 2 x 33.25 x 46.8) = 8,170 um2
   core     = 8,170 / 0.46 + 10,135                         = about 27,900 um2

The 176 x 130 um outline has about 22,900 um2, halos not counted. The floorplan therefore sets the width from the
scan-swapped cell area at 46% with 10% left for placement growth, and the height from the macro row with a north
band of 22 um and a south band of 26 um, which bring the strip of four partitions to about 6:1. The partition of
hds_port run 12 is 236.20 x 150.66 um.

.. list-table::
   :header-rows: 1
   :widths: 8 42 16 34

   * - Order
     - Content (west to east)
     - Orientation
     - Pins
   * - 1
     - header SRAMs, even and odd lines (two ``fakeram7_64x256``, stacked)
     - MY
     - east
   * - 2
     - logic column
     -
     -
   * - 3
     - context SRAM (``fakeram_256x128``)
     - R0
     - west
   * - 4
     - payload bank 0, bits 127:0 and 255:128 (two ``fakeram_256x128`` facing a logic column)
     - MY, R0
     - facing the column
   * - 5
     - payload bank 1, arranged as bank 0
     - MY, R0
     - facing the column

Macros stay in R0 or MY so that their M4 pins keep a vertical edge. The partition's M5 and M6 run over them.

Strip outline
-------------

A north band of about 6 um holds the ingress buffers and the east-west scan and BIST wiring. A south band of about
24 um holds the spine, the completion bus, the configuration and reset pipelines and the clock trunk, because the
partitions take M1 to M6 and the top's M7 runs north to south. The partitions follow one another with 8 um
channels (at most 10 um is allowed), and the rest of the length is the west end with the top's six macros and
control logic. The first cut of the plan, with 170 x 118 um partitions and a 184 um west end, was a 6:1 strip::

   height = 6 + 118 + 24                 = 148 um
   width  = 4 x 170 + 3 x 8 + 184        = 888 um

With 176 x 130 um partitions and a 180 um west end the strip becomes about 915 x 164 um, or 5.6:1. The
synthesized partitions made it longer instead. The routed strip of hds_top run 18 is 1158.1 x 189.5 um (6.1:1),
with 8 um channels, a 6 um north band and a 28.08 um south band. The south band is taller than planned because every
completion and configuration lane runs west through it under partition 0, where 23.76 um left the router short of
horizontal tracks (hds_top run 11). Its height keeps the partitions on the 4.32 um grid of the top's M5 straps.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Level
     - Edge
     - Ports
   * - top
     - north, over partition n
     - ``rxN_*``
   * - top
     - south, under partition n
     - ``wrN_*``
   * - top
     - south, west end
     - ``cq_*``
   * - top
     - south, middle of the strip
     - ``clk``, ``rst_n``
   * - top
     - west
     - ``cfg_in_*``, ``cfg_out_*``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_clk``, ``scan_en``,
       ``scan_mode``, ``scan_in``, ``scan_out``
   * - partition
     - north
     - ``rx_*``
   * - partition
     - south (``clk`` at the middle)
     - ``wr_*``, ``cpl_*``, ``cfg_*``, ``bist_*``, ``scan_*``, ``clk``, ``rst_n``

Layers and power
----------------

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only. The partition has M1 and M2
rails, M5 and M6 straps and its supply pins on M6. The top adds M7 straps joined to the partition pins and an M8
and M9 mesh fed from VDD and VSS bumps at 50 um pitch over the whole strip. The bump sites are given to sign-off
as the feed points.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Top layer
     - Width
     - Pitch of each net
     - Joined to
   * - M7 (vertical)
     - 0.544 um
     - 10.8 um
     - partition M6 pins, top M6 straps
   * - M8 (horizontal)
     - 2.0 um
     - 10 um
     - M7 and M9
   * - M9 (vertical)
     - 2.0 um
     - 10 um
     - bumps (16 um pads), 92 of each net in four rows

2.0 um is the widest strap that the M8 and M9 rules allow. With 1.6 um straps at 25 and 50 um pitch the top's
drop was 8.31% (runs/hds_top_11.rst).

The static IR drop target is 3% per rail at 1.25 times the power of line-rate 65-byte packets on all four ports.
Drop is linear in power, so at the workload's own power, which sign-off uses, the limit is::

   3% / 1.25 = 2.4%

The drops of the two levels add, because the partition grid hangs from the top's straps. The top's grid carries
the current of all four partitions as well as its own, so it takes the larger share::

   partition 0.8% + top 1.6% = 2.4%

Sizes and margins
=================

Core clock
----------

200 Gb/s on a 32-byte beat is::

   200e9 / (32 x 8) = 781 MHz

A packet whose length is not a multiple of 32 bytes wastes part of its last beat. 28% is added for these partial
last beats, which gives 781 MHz x 1.28 = 1.0 GHz. At line rate the worst Ethernet case is the 65-byte frame,
which needs 3 beats for 85 byte times on the line (preamble and inter-frame gap included), or 882 M beats per
second, so 1.0 GHz covers it.

Header latency
--------------

The last byte of every header must reach its staging SRAM at most 9 cycles after it is registered at the
partition's north pins. Because the top has only buffers on the ingress, this is the same as counting from the
top's north pin.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles, at most
   * - front: pin registers to the back's input (4, or 5 behind a one-beat packet)
     - 5
   * - back: rotator, merge register and SRAM write
     - 2
   * - wait in the merge register for a same-queue follower
     - 2
   * - total
     - 9

The pipeline without the wait is at most 7 cycles. A same-queue follower of a 64-byte packet arrives two cycles
later, so a line completed by it still lands within 9 cycles. A header write wins a bank collision, so a
collision adds nothing. The back holds an assertion of this bound on every header.

Context SRAM
------------

The context SRAM serves one read (first beat) and one write (commit) per packet. A 64-byte packet takes two
cycles, so back-to-back 64-byte packets use it fully. A one-beat packet takes two cycles through its stall cycle.
A context command finds no free cycle under full traffic, which is one more reason why it waits for a packet
boundary and then stops acceptance for its 4 cycles.

Staging accesses
----------------

A pair of banks has 2 access slots per cycle, so a 64-byte packet at full rate has 4 slots on each pair. For a
queue with a packed layout (stride of 1 byte) at full rate, a line is written once and read once, so each pair
needs two accesses for every 32 bytes of its stream. Three more terms enter:

* Header write-through. For ``0 < Hw < 32`` the follower two cycles later does not complete the open line, so
  every packet causes exactly one header write, either of the completed line or of the write-through. For
  ``Hw >= 32`` the follower's first beat always completes the open line within the wait, so there is no
  write-through.
* Records. One record per packet, two per line, each line written once and read once, gives 1 access per packet
  on the pair that holds fewer staged data lines.
* Payload lines with a stride. A payload starts on a stride boundary, so with ``2^stride_log2 >= 32`` it needs
  ``ceil(Pw/32)`` lines. The table is for the packed layout.

For a 64-byte packet::

   header pair  = 1 + Hw/32  for 0 < Hw < 32,   Hw/16 for Hw >= 32,   0 for Hw = 0
   payload pair = (64 - Hw)/16
   records      = 1, on the pair with fewer staged data lines
   budget       = 4 per pair

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 18 16 26

   * - ``hdr_len``
     - ``Hw``
     - Header pair
     - Payload pair
     - Records on
     - Busier pair, of 4
   * - 0
     - 0
     - 0
     - 4.00
     - header
     - 4.00 (payload)
   * - 1
     - 1
     - 1.03
     - 3.94
     - header
     - 3.94 (payload)
   * - 14
     - 14
     - 1.44
     - 3.13
     - header
     - 3.13 (payload)
   * - 32
     - 32
     - 2.00
     - 2.00
     - either
     - 3.00
   * - 54
     - 54
     - 3.38
     - 0.63
     - payload
     - 3.38 (header)
   * - 63
     - 63
     - 3.94
     - 0.06
     - payload
     - 3.94 (header)
   * - 64 to 255
     - 64
     - 4.00
     - 0
     - payload
     - 4.00 (header)

For ``hdr_len`` of 64 and more a 64-byte packet is all header. A longer packet spreads the same traffic over more
cycles, so the 64-byte packet bounds every length whose header and payload are written in whole lines. At
``hdr_len`` 0, 1, 63 and from 64 up the busier pair runs at 98% to 100%, and only because the records go to the
other pair. There a W read that loses a bank collision to a write is made up by the second read of a later cycle
into the read-ahead queue, so the pair keeps its rate. If open lines were written through at once, the header
pair would need 5.25 accesses per packet at ``hdr_len`` 54, and 6 at ``hdr_len`` 64 from a ring offset that is not
a multiple of 32. This is why an open line waits 2 cycles.

Data regions and hold
---------------------

A data line holds its slot from its first byte until W reads it. The worst stress case for the header region is
``hdr_len`` 54. A block of 8 header lines fills in about 9.5 cycles, and while an 8-beat payload burst is on W
about 7 more header lines close. The hold must cover the beats that still arrive after it rises, 8 from the front
and 2 inside the rotator that the occupancy does not count yet. Each of them opens at most one line, and one more
at a packet start that breaks a line, so 20 lines are kept free::

   header region   = peak 19 (stress run) + 20 = 39 lines, of 44
   payload region  = peak 91 (hdr_len 1, FLUSH_TIME 128) + 20 = 111 lines, of 256

The peaks are the largest of the single-queue runs under Flush time and record regions (17 header lines at
``hdr_len`` 54, 91 payload lines at ``hdr_len`` 1 and a ``FLUSH_TIME`` of 128, 19 at the reset ``FLUSH_TIME``) and of
the interleaved stress run, which peaked at 18 to 19 header and 20 payload data lines in each partition
(simulator run of the bench at commit 2bb39db with the peaks printed).

The back raises its registered hold while any of these conditions is true.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Threshold
   * - header data lines in use
     - 24 or more of 44
   * - payload data lines in use
     - 236 or more of 256
   * - record rings with fewer than 10 free lines
     - at least one in each pair
   * - lines of a stream beyond its newest released completion
     - 1,024 or more
   * - formed bursts waiting in the burst queue
     - 10 or more of 32
   * - line close events waiting for a stream
     - 3 or more of 12
   * - BIST or reset
     - always

A pair is open while both its rings have 10 or more free lines, and the hold rises when neither pair is open. The
10 beats behind the hold and the record and spill lines already formed make at most 8 more record lines, so a pair
that is open when the hold rises keeps room in both rings until the input stops.

Line sequence numbers compare correctly while every line in use lies within 2,048 lines of the newest released
one. The hold at 1,024 leaves room for the 20 lines behind it, and it never stops an open packet, whose at most
513 lines are all that remain once the packets before it are released.

A close queue grows by at most one event per packet, because a packet closes two lines of a stream in one cycle
at most once, and the burst former takes one event every cycle. The hold starts at 3 of 12, which leaves 9 entries
for the events behind it. The 10 beats that still arrive after the hold rises belong to at most 6 packets, so they
add at most 6 events. With the hold at 2 of 8, as at first, every ring wrap stopped the input for 1 or 2 cycles on
every port, and the stress run reached 0.9915 beats per cycle. A lone double close no longer holds.

Tracker
-------

A tracker entry lives from its AW load until the response has passed the input register. Counted from the AW
load, the burst waits for the lines ahead of it on W (up to about 15), sends its 8 beats, and its last beat
needs 3 cycles from the staging read to the pin. The host answers 256 cycles after the last W beat at the south
pin::

   T = 15 + 8 + 3 + 256 + 1 = about 283 cycles

A fast stream at one line per cycle in 8-line bursts issues one burst every 8 cycles::

   283 / 8 = 35.4, so 36 entries

At ``hdr_len`` 1 or 63 the fast stream carries 63 of every 64 bytes, and the slow stream fills one line every 64
cycles. At the default ``FLUSH_TIME`` of 64 each slow line leaves as a burst of its own, and at 128 two lines
leave together::

   FLUSH_TIME 64:   283 x (63/64) / 8 + 283 / 64  = 34.8 + 4.4 = 39.2, so 40 entries
   FLUSH_TIME 128:  283 x (63/64) / 8 + 283 / 128 = 34.8 + 2.2 = 37.0, so 38 entries

``BURSTS`` stays 40. The parameter is accepted from 16 to 48, but the slow streams need at least 38 entries,
and 40 at the default ``FLUSH_TIME``. The measured peaks are in the results below.

Flush time and record regions
-----------------------------

``FLUSH_TIME`` must be longer than the time that the slowest stream of the stress run, other than the one-byte
streams, takes to fill an 8-line burst, or those streams would leave in short bursts. That is 37 cycles for the
header stream at ``hdr_len`` 14 and 51 cycles for the payload stream at ``hdr_len`` 54, so 64 is enough. At
``hdr_len`` 1 and 63 the slow stream needs 64 cycles for a single line, so its bursts are closed by the flush
time.

A record waits from its packet's last beat until each stream's last line has its response. A fast stream's line
waits for its burst to fill (about 8 cycles), for the lines ahead of it on W (8 to 15 measured), 3 cycles to the
W pin, 256 in the host, and 3 more for the input register, the acknowledge update and the output register. That
is about 285 cycles. A slow stream's line leaves ``FLUSH_TIME`` cycles after its first byte, which the record can
wait in full. With a packet every 2 cycles and 8 records in the register FIFO::

   lifetime       = about FLUSH_TIME + 280 cycles for a slow stream
   records        = lifetime / 2
   record lines   = (records - 8) / 2

.. list-table::
   :header-rows: 1
   :widths: 32 16 14 18 20

   * - Case
     - Lifetime
     - Records
     - Record lines
     - Region
   * - ``hdr_len`` 0 or 64 (fast streams)
     - about 285
     - about 143
     - 66 or 67 measured
     - header (0) or payload (64)
   * - ``hdr_len`` 14
     - about 300
     - about 150
     - 77 measured
     - header (84), a few in payload
   * - ``hdr_len`` 54
     - about 320
     - about 160
     - 80 measured
     - payload (256)
   * - ``hdr_len`` 63, ``FLUSH_TIME`` 128
     - about 408
     - about 204
     - 97 measured
     - payload (256)
   * - ``hdr_len`` 1, ``FLUSH_TIME`` 128
     - about 408
     - about 204
     - 97 needed
     - header (84), does not fit
   * - ``hdr_len`` 1 to 7, ``FLUSH_TIME`` 72
     - about 352
     - about 176
     - 83 to 84 measured
     - header (84)
   * - ``hdr_len`` 1, 3, 5 or 7, ``FLUSH_TIME`` 64
     - about 344
     - about 172
     - 82 to 83 measured
     - header (84)

At ``hdr_len`` 1 the payload pair is 98% busy, so every record line must stay in the header pair, whose 128 lines
also hold the 39 data lines that ``hdr_len`` 54 needs. The same holds up to ``hdr_len`` 7, where a header line
still waits for the flush time. The 84 header record lines are used in full only because each pair's record
lines alternate between its two rings of 42 (Completions). At a ``FLUSH_TIME`` of 72 they are all in use at
``hdr_len`` 1 to 7, and the input still takes one beat per cycle: a waiting line stays behind the W reads until a
header ring gains room, unless the next line could be formed first. At a ``FLUSH_TIME`` of 128 the record lines of
``hdr_len`` 1 to 3 overflow into the payload pair. A line that must be written before the next is formed then goes
there, ahead of the W reads when no other bank is free, and its read-back goes ahead of the W reads too. The W
reads lose those slots, bursts hold their tracker entries longer, the tracker fills and the back holds the input:
0.8970 to 0.9147 beats per cycle at the least (table below). The reset value of ``FLUSH_TIME`` is therefore 64. A
larger ``FLUSH_TIME``, a slower host or a sustained one-byte stream beside a full one fills the header's record
region sooner, and the back then holds the input.

The figures marked measured, and the table below, come from ``make record-table`` at the RTL of commit 2bb39db:
RTL simulation of the top with a copy of the bench that counts inside each partition's write master
(``scripts/record_probe.py``). Each run loads all four partitions alike, with back-to-back 64-byte packets on one
queue, packed, each partition from its own ring offset, responses 256 cycles after the last W beat and the ready
inputs always high, with ``BURSTS`` at 40. Each partition sends 12,000 packets and is measured after its first
2,000, about 20,000 cycles after 4,000 of warm-up. Eight runs cover ring offsets 0 to 31, and each row gives the
least rate and the largest counts over its 32 partitions. Record lines count both regions; the last column counts
the record lines written to the payload pair in the measured window of one partition, the largest over the 32.

.. list-table::
   :header-rows: 1
   :widths: 9 11 11 9 10 10 10 10 10 10

   * - ``hdr_len``
     - ``FLUSH_TIME``
     - Beats per cycle
     - Hold cycles
     - Header data peak
     - Payload data peak
     - Record lines peak
     - Header record lines peak
     - Tracker peak
     - Record lines to payload
   * - 0
     - 128
     - 1.0000
     - 0
     - 0
     - 12
     - 66
     - 66
     - 34
     - 0
   * - 1
     - 128
     - 0.8991
     - 2,242
     - 4
     - 91
     - 107
     - 84
     - 40
     - 818
   * - 2
     - 128
     - 0.9147
     - 1,862
     - 7
     - 83
     - 106
     - 84
     - 40
     - 797
   * - 3
     - 128
     - 0.8970
     - 2,292
     - 9
     - 89
     - 108
     - 84
     - 40
     - 860
   * - 14
     - 128
     - 1.0000
     - 0
     - 11
     - 19
     - 77
     - 77
     - 36
     - 156
   * - 54
     - 128
     - 1.0000
     - 0
     - 17
     - 10
     - 80
     - 4
     - 35
     - 4,993
   * - 63
     - 128
     - 1.0000
     - 0
     - 13
     - 3
     - 97
     - 0
     - 37
     - 4,993
   * - 64
     - 128
     - 1.0000
     - 0
     - 13
     - 0
     - 67
     - 0
     - 34
     - 4,993
   * - 1
     - 72
     - 1.0000
     - 0
     - 2
     - 15
     - 84
     - 84
     - 39
     - 0
   * - 2
     - 72
     - 1.0000
     - 0
     - 3
     - 15
     - 83
     - 83
     - 38
     - 0
   * - 3
     - 72
     - 1.0000
     - 0
     - 5
     - 15
     - 84
     - 84
     - 39
     - 0
   * - 4
     - 72
     - 1.0000
     - 0
     - 6
     - 15
     - 83
     - 83
     - 37
     - 0
   * - 5
     - 72
     - 1.0000
     - 0
     - 7
     - 17
     - 84
     - 84
     - 38
     - 0
   * - 6
     - 72
     - 1.0000
     - 0
     - 8
     - 19
     - 85
     - 84
     - 39
     - 39
   * - 7
     - 72
     - 1.0000
     - 0
     - 10
     - 19
     - 84
     - 84
     - 37
     - 39
   * - 0
     - 64
     - 1.0000
     - 0
     - 0
     - 12
     - 66
     - 66
     - 34
     - 0
   * - 1
     - 64
     - 1.0000
     - 0
     - 2
     - 15
     - 82
     - 82
     - 39
     - 0
   * - 3
     - 64
     - 1.0000
     - 0
     - 4
     - 15
     - 82
     - 82
     - 38
     - 0
   * - 5
     - 64
     - 1.0000
     - 0
     - 7
     - 17
     - 82
     - 82
     - 38
     - 0
   * - 7
     - 64
     - 1.0000
     - 0
     - 9
     - 19
     - 83
     - 83
     - 39
     - 0
   * - 14
     - 64
     - 1.0000
     - 0
     - 11
     - 19
     - 77
     - 77
     - 36
     - 156
   * - 32
     - 64
     - 1.0000
     - 0
     - 11
     - 12
     - 70
     - 36
     - 35
     - 2,496
   * - 54
     - 64
     - 1.0000
     - 0
     - 17
     - 10
     - 80
     - 4
     - 35
     - 4,993
   * - 63
     - 64
     - 1.0000
     - 0
     - 13
     - 2
     - 82
     - 0
     - 39
     - 4,993
   * - 64
     - 64
     - 1.0000
     - 0
     - 13
     - 0
     - 67
     - 0
     - 34
     - 4,993
   * - 128
     - 64
     - 1.0000
     - 0
     - 13
     - 0
     - 67
     - 0
     - 34
     - 4,993

At a ``FLUSH_TIME`` of 64 every stress value of ``hdr_len`` (0, 1, 14, 32, 54, 63, 64 and 128), and ``hdr_len`` 3,
5 and 7, held one beat per cycle without hold from every ring offset, and at 72 so did ``hdr_len`` 1 to 7.
The project's stress run interleaves its ``hdr_len`` values (0, 1, 14, 54, 63 and 64) packet by packet at a
``FLUSH_TIME`` of 128, so it spreads records over both pairs. The slow run holds ``hdr_len`` 1 or 63 on each port at
the reset value of ``FLUSH_TIME``, then ``hdr_len`` 1, 3, 7 and 5 from ring offsets 11, 15, 11 and 31. At a
``FLUSH_TIME`` of 72 it runs ``hdr_len`` 1, 4, 2 and 3 from ring offsets 19, 20, 5 and 9 and requires one beat per
cycle, and at 128 ``hdr_len`` 1 from ring offsets 3, 7, 11 and 28, where it requires at least 0.8011 beats per
cycle.

Bounds outside the engine
-------------------------

The single-queue packed case above runs at one beat per cycle. Four other limits apply, each with a packet of L
bytes taking ``B = max(ceil(L/32), 2)`` cycles at the input. Each gives a rate in beats per cycle::

   write port    B / Wbeats
   tracker       B x BURSTS / (T x bursts)
   completions   1 / (sum over ports of packets per cycle / entries per line)
   ring lookup   B / (3 x completion lines per packet), for one port

``Wbeats`` is the W beats per packet and ``bursts`` the bursts per packet.

* Strided layout (``2^stride_log2 >= 32``). Each payload starts on a fresh line, so
  ``Wbeats = Hw/32 + ceil(Pw/32)``. A payload whose length is not a multiple of 32 ends in a partial line. When
  the next payload starts at the next line, the partial line stays inside its burst and payload bursts fill their
  256-byte blocks. Otherwise it ends its burst, so at stride 256, or at stride 64 with a payload of one line, each
  payload is a burst of its own.
* Alternating queues. Lines do not merge across packets of different queues, so each header and each payload
  starts and ends its own line and burst. On average ``Wbeats = (Hw + 31)/32 + (Pw + 31)/32`` for non-empty
  parts, and ``bursts`` is about 2.2 with the crossings of 256-byte blocks.
* Completion port. One line per cycle is written. A queue change closes a line, so with alternating queues each
  line holds one entry, and each port's line unit closes at most one line every 3 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - 64-byte packets, T = 283, ``BURSTS`` = 40
     - Wbeats
     - Write port
     - Tracker
     - Bound
   * - one queue, packed, any ``hdr_len``
     - 2.00
     - 1.00
     - 1.02 or more
     - 1.00
   * - one queue, stride 32 or 64, ``hdr_len`` 14
     - 2.44
     - 0.82
     - 0.91
     - 0.82
   * - one queue, stride 64, ``hdr_len`` 54
     - 2.69
     - 0.74
     - 0.23
     - 0.23
   * - one queue, stride 256, ``hdr_len`` 14
     - 2.44
     - 0.82
     - 0.27
     - 0.27
   * - two queues alternating, ``hdr_len`` 14
     - 3.94
     - 0.51
     - 0.13
     - 0.13
   * - two queues alternating on all four ports, completion port alone
     -
     -
     -
     - 0.50
   * - two queues alternating on one port, ring lookup alone
     -
     -
     -
     - 0.67

At stride 32 or 64 with ``hdr_len`` 14 the payload bursts are 8 lines long and the header adds one burst every 18
packets, so the tracker allows 0.91 beats per cycle at 0.31 bursts per packet and the write port sets the bound.
The engine must reach the least of these rates with no margin, and the bench fails a strided or alternating run
whose accepted rate is below the least rate formed from the W beats, bursts and completion lines that it produced.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers, as at the top, and every data port of the
partition is registered at its pin, except the three ready inputs, which come from a register of the top. The
partition's budgets follow from the top's in three ways.

The ingress stream (``rx_*``) reaches the partition through buffers only, because the top has no register on the
ingress path. The partition sits directly under its north pins, behind a north band about 6 um tall, so the top
keeps 50 ps of the cycle for those buffers. The partition's ingress budget is therefore the top's 400 ps plus
50 ps.

The south ports (``wr_*``, ``cpl_*``, ``cfg_*``, ``bist_*`` and ``rst_n``) each meet a register of the top in the
south band: the spine slice, the collect stage, the configuration path or the reset pipeline. Both ends are
registered, so the cycle less the 30 ps of setup uncertainty is split evenly. With an input or output delay of
500 ps, the partition keeps 470 ps for its own part of each path and the top keeps the rest.

The scan ports of chain n run between the top's west pins and the partition's south edge, so the top's wires
along the strip (up to about 700 um, to partition 3) come on top of the 4 ns at the pins. The top keeps 1 ns of
the 10 ns shift period for the scan input wires. Each chain ends in a lockup latch that opens at the falling edge
of the shift clock, which leaves 1 ns from that edge to the time required at the top's pin (10 ns less 4 ns). Of
that nanosecond the top keeps the margin of 5% of the shift period (500 ps) and 350 ps for its wires, so 150 ps
remain inside the partition. Outside shift, the scan inputs reach only scan pins that ``scan_en`` deselects, and
the scan outputs only carry the chains. They take the south budget at the partition and the west budget (550 ps)
at the top, with the multicycle given under Timing exceptions.

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - Ports
     - Modes
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``rx_*``
     - every mode
     - 0, 450 ps
     - 0, 450 ps
   * - ``wr_*``, ``cpl_*``, ``cfg_*``, ``bist_*``, ``rst_n``
     - every mode
     - 0, 500 ps
     - 0, 500 ps
   * - ``scan_in``, ``scan_out``
     - shift
     - 0, 5000 ps
     - 0, 4850 ps
   * - ``scan_in``, ``scan_out``
     - func, capture, mbist
     - 0, 500 ps, multicycle 10
     - 0, 500 ps, multicycle 10

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF, as at the top. The minimum delays
are 0, so each level holds its own hold checks without credit from the other. The wire shares are estimates
until the routed top is timed, and flat timing of both levels checks the split.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Plan
   * - cells
     - partition 57,783 (13,224 registers) and top 40,704 of its own (10,984 registers) at synthesis, against
       about 26,000 and 14,000 planned
   * - partition area
     - 18,305 um2 synthesized, the seven macros included
   * - macros
     - partition 7 (five 256x128, two 64x256), top 6 (two 64x256, four 256x32), 34 in all
   * - utilization
     - 46% in the partition, over the core less the macros
   * - SLVT
     - at most 25% of cells per level. Synthesis uses none (partition LVT 3,683 and RVT 54,093, top LVT 1,329
       and RVT 39,365).
   * - ``BURSTS``
     - 40, at least 38 for the slow streams, 16 to 48 accepted
   * - one-cycle stages
     - start (bypass mux, room compares, selects) and commit (24-bit adds, wrap compares, selects), each inside
       1.0 ns less 30 ps and 5%

The cell estimates were low. In the partition the 256-bit pipelines of the split, the rotators and the write
channel, the W read-ahead and burst queues, the record FIFO and the location FIFO take most of the difference. The
first synthesis of the partition gave 54,302 cells and the RTL before the latest changes 55,449. The close queue,
read-ahead, partial-line and record placement changes added about 2,300. No function was cut to meet the
estimates, so the block has about 4 x 57,800 cells plus the top's 40,700, and the outlines grow as derived under
Floorplan.

Results
=======

Bench
-----

The self-checking testbench ran its twelve runs on the RTL of commit 2bb39db in the sign-off runs of ``build/r19``
(the bench check of ``signoff run signoff/hds_port.toml`` and ``signoff/hds_top.toml``) and every run passed. The host model answers 256 cycles after the last W beat. The column "before" gives
the same runs on the RTL before the close queue, read-ahead, partial-line, record placement and completion bus
changes.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 14 14

   * - Run
     - Measured
     - Bound
     - Before
     - Result
   * - stress, least over the four ports (beats per cycle)
     - 1.0000
     - 1
     - 0.9915
     - met
   * - slow, ``hdr_len`` 1 and 63 from ring offset 0, then 1, 3, 7 and 5 from offsets 11, 15, 11 and 31, at
       ``FLUSH_TIME`` 64, then 1, 4, 2 and 3 from offsets 19, 20, 5 and 9 at ``FLUSH_TIME`` 72
     - 1.0000
     - 1
     -
     - met
   * - slow, ``hdr_len`` 1 from ring offsets 3, 7, 11 and 28 at ``FLUSH_TIME`` 128, least over the four ports
     - 0.8989
     - 0.8011
     -
     - met
   * - strided, ports 0 and 1 (stride 32 and 64, ``hdr_len`` 14)
     - 0.841
     - 0.821
     - 0.268
     - met
   * - strided, port 2 (stride 64, ``hdr_len`` 54)
     - 0.226
     - 0.224
     - 0.227
     - met
   * - strided, port 3 (stride 256, ``hdr_len`` 14)
     - 0.260
     - 0.249
     - 0.259
     - met
   * - alternating, ports 0 to 2 (``hdr_len`` 14)
     - 0.124
     - 0.123
     - 0.142
     - at the bound
   * - alternating, port 3 (``hdr_len`` 0)
     - 0.349
     - 0.283
     - 0.349
     - met
   * - models: one-beat packets on one queue
     - 360 in 721 cycles
     - one in 2 cycles
     -
     - met
   * - models: separate errored ranges behind a waiting completion
     - 7 per stream (simulator run with the count printed), 31 widened reports
     - more than 4
     -
     - met
   * - workload, random, wrap, errors, reset_core, reset_tap, bist, backpressure
     -
     -
     -
     - pass

The stress figure rose to one beat per cycle with the close queue of 12, the hold at 3 and the 6-line read-ahead,
and port 0, which had lost cycles late in the run, with its own lane on the completion bus. The strided rates at
stride 32 and 64 rose because partial lines that are followed stay inside their bursts (0.31 bursts per packet,
where every payload had been a burst of its own).

Known weakness. The alternating-queue run passes only at its bound, which is the tracker's (3.91 W beats and 2.29
bursts per packet). It fell from 0.142 to 0.124 beats per cycle with these changes. The tracker is not kept full,
because AW loads come in groups with gaps of up to 185 cycles. The same loss appears with the current partition
and the top as it was before the completion bus change, so its cause lies in the partition. It has not yet been
separated among the 6-line read-ahead, the earlier urgent record write, the record line's fallback to the other
pair and the registered pair preference. A simulation of the back end alone, alternating two queues at
``hdr_len`` 14, gave 0.1319 before the changes and 0.1325 after, so the loss shows only with the whole partition.

Not measured. The stress run has no page wrap, and no run measured the input rate across one. Page wraps are
covered functionally by the wrap and random runs. The hold margins (20 data lines) and the header data region
(44 lines) are unchanged. The figures under Flush time and record regions were measured again at the RTL of
commit 2bb39db.

Synthesis
---------

``make BUILD=build/r9 synth-port synth-top`` gave these figures, the partition from the frozen RTL and the top
from commit 61a0b71. The partition is a black box in the top's count.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - Level
     - Cells
     - Registers
     - Clock estimate at synthesis
   * - ``hds_port``
     - 61,891
     - 14,376
     - met with 5 ps to spare
   * - ``hds_top``, own logic
     - 45,472
     - 12,673
     - missed by 60 ps with ideal clocks, 2 ps of slack with clock trees

The latest partition path in synthesis runs from ``u_alloc.open_pay_start`` to the allocator's context override
register. At the top it runs from an aggregator line unit's input queue to the write data of its ring-pointer
SRAM. Both close in layout (hds_port run 9, hds_top run 10).

Netlist simulations
-------------------

The scan, BIST and reset benches (tests/scan, tests/bist, tests/reset) ran on the final routed netlists of
hds_port run 9 and hds_top run 10, with the simulator in four states and the kit's cell models. At the top the
partition's final netlist is the body of all four copies.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make scan-sim-port``
     - 16 of 16 chains traced, 14,376 scan flops, lengths 898 to 899, 14,664 shifted bits checked, 8 captures with
       ``scan_en`` at 0, 115,008 captured bits unloaded, 0 unknown, pass
   * - ``make bist-sim-port``
     - Clean, done after 2,566 cycles with no failure. With one faulty word (0xA5) in every 256x128 model, macros
       0 and 3 to 6 fail at address 0xA5 and the two 64x256 macros pass.
   * - ``make xsim-port``
     - 17 control outputs checked from cycle 8 of reset over 432 cycles, none unknown, pass
   * - ``make scan-sim-top``
     - 72 of 72 chains traced, 69,853 scan flops, the top's own 8 chains 1,543 to 1,544 long, 153,707 shifted bits
       checked, 8 captures, 558,824 captured bits unloaded, 0 unknown, pass
   * - ``make bist-sim-top``
     - Run and read through the TAP (IDCODE 0x10004001). Clean, done at the first read with no failure. With one
       faulty word in every 256x128 model, exactly the 20 macros of that type fail.
   * - ``make xsim-top``
     - 28 control outputs checked from cycle 8 of reset over 432 cycles, pass

Layout
------

The placement and routing runs of both levels, with their failing paths, fixes and figures, are recorded in
runs/. The README gives the figures of the last runs against the targets.
