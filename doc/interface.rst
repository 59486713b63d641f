=========
Interface
=========

The engine is seen from outside through the ports of ``hds_top``. The ports of the partition ``hds_port`` are seen
by the top, by the partition's own sign-off and by the bench at ``dut.u_port0``. The behaviour behind the ports
(allocation, wraps, drops, truncation, lines and bursts, completions) is given in the specification
(*Header-data split receive engine*). This document gives what is needed to drive and check the ports: their
signals, the bit layouts, the registers, the test access port, and the outcome wherever two requests meet.

Every stream and AXI port follows the usual VALID and READY handshake. A transfer takes place at a rising edge
of ``clk`` with both high. In the port tables, the reset value is the value that an output holds from the 8th
cycle after ``rst_n`` falls at the top pin until reset ends. A dash marks a data output that is not reset. It is
meaningful only while its VALID is high.

Top ports
=========

N is 0 to 3, and ``rxN`` and ``wrN`` belong to partition N.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 9 7 49

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 1.0 GHz. Replaced by ``scan_clk`` at the root in shift.
   * - ``rst_n``
     - in
     - 1
     - clk
     -
     - Reset of the clk domain, active low, synchronized inside. At least 32 cycles low.
   * - ``rxN_tdata``
     - in
     - 256
     - clk
     -
     - Packet data, byte i on bits 8i+7 to 8i.
   * - ``rxN_tkeep``
     - in
     - 32
     - clk
     -
     - Byte enables. All ones except on the last beat, where they are a run of ones from byte 0.
   * - ``rxN_tlast``
     - in
     - 1
     - clk
     -
     - Last beat of the packet.
   * - ``rxN_tvalid``
     - in
     - 1
     - clk
     -
     - Beat valid.
   * - ``rxN_tready``
     - out
     - 1
     - clk
     - 0
     - Beat accepted. Low while the back holds the input, after one-beat packets (see Ready after one-beat
       packets), while a context command waits and runs, and during the clears and BIST.
   * - ``rxN_tuser_queue``
     - in
     - 8
     - clk
     -
     - Queue of the packet, taken from the first beat.
   * - ``rxN_tuser_hdr_len``
     - in
     - 8
     - clk
     -
     - Header length in bytes (0 to 255), taken from the first beat.
   * - ``wrN_awvalid``
     - out
     - 1
     - clk
     - 0
     - Write address valid.
   * - ``wrN_awready``
     - in
     - 1
     - clk
     -
     - Write address ready.
   * - ``wrN_awaddr``
     - out
     - 48
     - clk
     - \-
     - Address of the burst's first line, 32-byte aligned.
   * - ``wrN_awlen``
     - out
     - 8
     - clk
     - \-
     - Lines in the burst less one, 0 to 7.
   * - ``wrN_wvalid``
     - out
     - 1
     - clk
     - 0
     - Write data valid.
   * - ``wrN_wready``
     - in
     - 1
     - clk
     -
     - Write data ready.
   * - ``wrN_wdata``
     - out
     - 256
     - clk
     - \-
     - One 32-byte line.
   * - ``wrN_wstrb``
     - out
     - 32
     - clk
     - \-
     - Exactly the bytes of the line that this beat writes. Any beat of a burst can have a partial strobe, not
       only the first and the last.
   * - ``wrN_wlast``
     - out
     - 1
     - clk
     - 0
     - Last beat of the burst.
   * - ``wrN_bvalid``
     - in
     - 1
     - clk
     -
     - Write response valid.
   * - ``wrN_bready``
     - out
     - 1
     - clk
     - 0
     - Write response ready, high whenever the partition is out of reset.
   * - ``wrN_bresp``
     - in
     - 2
     - clk
     -
     - Write response. Any value but 0 is an error.
   * - ``cq_awvalid``
     - out
     - 1
     - clk
     - 0
     - Completion line address valid.
   * - ``cq_awready``
     - in
     - 1
     - clk
     -
     - Completion line address ready.
   * - ``cq_awaddr``
     - out
     - 48
     - clk
     - \-
     - ``{CQ_BASE, port, queue, line_index, 6'b0}``.
   * - ``cq_wvalid``
     - out
     - 1
     - clk
     - 0
     - Completion line valid.
   * - ``cq_wready``
     - in
     - 1
     - clk
     -
     - Completion line ready.
   * - ``cq_wdata``
     - out
     - 512
     - clk
     - \-
     - One 64-byte line of 4 entries, slot k on bits 128k+127 to 128k. Unused slots are 0.
   * - ``cq_wstrb``
     - out
     - 64
     - clk
     - \-
     - All ones on every line.
   * - ``cq_wlast``
     - out
     - 1
     - clk
     - 1
     - 1 on every line (one-beat bursts).
   * - ``cq_bvalid``
     - in
     - 1
     - clk
     -
     - Completion write response valid.
   * - ``cq_bready``
     - out
     - 1
     - clk
     - 0
     - High whenever the top is out of reset.
   * - ``cq_bresp``
     - in
     - 2
     - clk
     -
     - Completion write response. Any value but 0 counts in ``CNT_CQ_ERR``.
   * - ``cfg_in_tdata``
     - in
     - 64
     - clk
     -
     - Configuration request beat.
   * - ``cfg_in_tvalid``
     - in
     - 1
     - clk
     -
     - Request beat valid.
   * - ``cfg_in_tready``
     - out
     - 1
     - clk
     - 0
     - Request beat accepted. Low during the pointer clear and BIST.
   * - ``cfg_in_tlast``
     - in
     - 1
     - clk
     -
     - Last beat of the request.
   * - ``cfg_out_tdata``
     - out
     - 64
     - clk
     - \-
     - Response beat.
   * - ``cfg_out_tvalid``
     - out
     - 1
     - clk
     - 0
     - Response beat valid.
   * - ``cfg_out_tready``
     - in
     - 1
     - clk
     -
     - Response beat accepted.
   * - ``cfg_out_tlast``
     - out
     - 1
     - clk
     - 0
     - Last beat of the response (beat 1).
   * - ``tck``
     - in
     - 1
     -
     -
     - Test clock, 25 MHz, asynchronous to ``clk`` and ``scan_clk``.
   * - ``tms``
     - in
     - 1
     - tck
     -
     - Test mode select.
   * - ``tdi``
     - in
     - 1
     - tck
     -
     - Test data in.
   * - ``tdo``
     - out
     - 1
     - tck
     - 0
     - Test data out, changed on the falling edge of ``tck``. 0 outside Shift-IR and Shift-DR and during
       ``trst_n``.
   * - ``trst_n``
     - in
     - 1
     - async
     -
     - TAP reset, active low. Resets the TAP alone.
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - Shift clock, 100 MHz.
   * - ``scan_en``
     - in
     - 1
     -
     -
     - Shift enable. Also the test enable of every clock gate.
   * - ``scan_mode``
     - in
     - 1
     -
     -
     - Test mode. Blocks the SRAMs.
   * - ``scan_in``
     - in
     - 72
     - scan_clk
     -
     - Chain inputs. Bits 16n to 16n+15 to partition n, 64 to 71 to the top. Loaded only in shift.
   * - ``scan_out``
     - out
     - 72
     - scan_clk
     - \-
     - Chain outputs, numbered as ``scan_in``. Read only in shift.

Fixed AXI values
----------------

AXI signals that would be constant are not ports. The chip ties them to these values.

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 10 14 14 18

   * - Port
     - AWSIZE
     - AWBURST
     - AWID
     - AWCACHE
     - AWPROT
     - AWLEN
   * - ``wrN``
     - 5 (32 bytes)
     - INCR
     - 0
     - 4'b0011
     - 3'b000
     - port ``wrN_awlen``
   * - ``cq``
     - 6 (64 bytes)
     - INCR
     - 0
     - 4'b0011
     - 3'b000
     - 0 (one beat)

Ready after one-beat packets
----------------------------

``rxN_tready`` is a register, so it falls one cycle after the event that stops acceptance. After a one-beat
packet it is low for one cycle, starting in the cycle after the packet is accepted. The packet accepted in that
cycle is still taken, and when it is a one-beat packet too, ``rxN_tready`` stays low for a second cycle. Two
one-beat packets in a row are therefore followed by two cycles with ``rxN_tready`` low, which is still one packet
every two cycles.

While a context command waits for a packet boundary, ``rxN_tready`` falls after every accepted beat of an open
packet, so the rest of the packet is taken one beat every two cycles. This includes a packet whose first beat was
accepted as the command arrived. From the packet's last beat ``rxN_tready`` stays low until the command is done.

Partition ports
===============

Every port is registered at the pin, except ``clk``, ``rst_n`` (which goes to one reset register), the scan
ports and the three ready inputs ``wr_awready``, ``wr_wready`` and ``cpl_ready``. Each ready input drives only the
load enable of its output register, so that a full-rate transfer needs no second buffer. These three inputs must
come straight from a register of the top (the spine slice for ``wr_awready`` and ``wr_wready``, the collect stage
for ``cpl_ready``). The partition has no BIST instruction of its own. Its ``bist_*`` ports serve the top's
scheduler.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 9 7 49

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Clock. Carries ``scan_clk`` in shift.
   * - ``rst_n``
     - in
     - 1
     - clk
     -
     - Synchronous reset, active low, already synchronized and pipelined by the top.
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     -
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - clk
     - \-
     - Chain inputs and outputs, loaded and read only in shift. ``scan_out`` is tied to 0 in the RTL and driven
       by the chains once they are stitched.
   * - ``rx_tdata``, ``rx_tkeep``, ``rx_tlast``, ``rx_tvalid``, ``rx_tuser_queue``, ``rx_tuser_hdr_len``
     - in
     - 256, 32, 1, 1, 8, 8
     - clk
     -
     - Ingress stream, as ``rxN_*`` at the top.
   * - ``rx_tready``
     - out
     - 1
     - clk
     - 0
     - As ``rxN_tready``.
   * - ``wr_awvalid``, ``wr_awaddr``, ``wr_awlen``
     - out
     - 1, 48, 8
     - clk
     - 0, \-, \-
     - Write address, as ``wrN_aw*``.
   * - ``wr_awready``
     - in
     - 1
     - clk
     -
     - Write address ready, from a register of the top. Not registered in the partition.
   * - ``wr_wvalid``, ``wr_wdata``, ``wr_wstrb``, ``wr_wlast``
     - out
     - 1, 256, 32, 1
     - clk
     - 0, \-, \-, 0
     - Write data, as ``wrN_w*``.
   * - ``wr_wready``
     - in
     - 1
     - clk
     -
     - Write data ready, from a register of the top. Not registered in the partition.
   * - ``wr_bvalid``, ``wr_bresp``
     - in
     - 1, 2
     - clk
     -
     - Write response.
   * - ``wr_bready``
     - out
     - 1
     - clk
     - 0
     - High whenever the partition is out of reset.
   * - ``cpl_valid``
     - out
     - 1
     - clk
     - 0
     - Completion entry valid.
   * - ``cpl_ready``
     - in
     - 1
     - clk
     -
     - Completion entry accepted, from a register of the top. Not registered in the partition.
   * - ``cpl_entry``
     - out
     - 128
     - clk
     - \-
     - Completion entry with ``port``, ``valid`` and ``phase`` at 0.
   * - ``cfg_req_valid``
     - in
     - 1
     - clk
     -
     - Configuration request valid.
   * - ``cfg_req_ready``
     - out
     - 1
     - clk
     - 0
     - Request accepted. Low during the context clear and BIST.
   * - ``cfg_req_write``, ``cfg_req_addr``, ``cfg_req_wdata``
     - in
     - 1, 12, 64
     - clk
     -
     - Write flag, register address and write data.
   * - ``cfg_rsp_valid``
     - out
     - 1
     - clk
     - 0
     - One-cycle pulse, exactly one for each request, some cycles after it.
   * - ``cfg_rsp_rdata``, ``cfg_rsp_error``
     - out
     - 64, 1
     - clk
     - \-
     - Read data (0 for writes) and error, valid with ``cfg_rsp_valid``.
   * - ``bist_start``
     - in
     - 1
     - clk
     -
     - One-cycle pulse that starts March C- on all seven macros.
   * - ``bist_busy``
     - out
     - 1
     - clk
     - 0
     - A run is in progress.
   * - ``bist_done``
     - out
     - 1
     - clk
     - 0
     - All seven macros finished, held until the next start or reset.
   * - ``bist_fail``
     - out
     - 7
     - clk
     - 0
     - Bit m set when macro m had a miscompare.
   * - ``bist_fail_addr``
     - out
     - 56
     - clk
     - 0
     - First failing address of macro m on bits 8m+7 to 8m, 0 when none.

The top sends a partition its next configuration request only after the response to the previous one. The
latency of a response is not fixed, because a context command waits for a packet boundary.

Configuration packets
=====================

A request on ``cfg_in`` has exactly two beats.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Beat
     - Bits
     - Field
   * - 0
     - 63
     - write (1) or read (0)
   * - 0
     - 62:60
     - target, 0 to 3 for partition n, 4 for the top, other values are an error
   * - 0
     - 59:48
     - register address
   * - 0
     - 47:32
     - tag, returned in the response
   * - 0
     - 31:0
     - 0
   * - 1
     - 63:0
     - write data, ignored for reads, ``tlast`` set

A packet with ``tlast`` on its first beat, or with more than two beats, is malformed. It is discarded up to and
including its ``tlast`` beat and answered with status 2 and the tag of its first beat.

The response on ``cfg_out`` also has two beats, with ``tlast`` on beat 1.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Beat
     - Bits
     - Field
   * - 0
     - 63
     - write, as in the request
   * - 0
     - 62:60
     - target, as in the request
   * - 0
     - 59:48
     - register address, as in the request
   * - 0
     - 47:32
     - tag, as in the request
   * - 0
     - 31:2
     - 0
   * - 0
     - 1:0
     - status
   * - 1
     - 63:0
     - read data, 0 for writes and for reads that fail

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Status
     - Meaning
   * - 0
     - ok
   * - 1
     - error: unknown address, write to a read-only register, refused context write, unknown ``CTX_CMD`` op,
       or bad target
   * - 2
     - malformed packet

Requests are served one at a time in arrival order.

Registers
=========

All registers are 64 bits wide. Fields not listed read as 0 and ignore writes. A read of an unknown address
returns error with data 0, and a write to a read-only register or an unknown address returns error and changes
nothing. Counters are 32 bits and wrap.

A counter is updated at most 5 cycles after the edge at which its event is taken at the ports. The event is the
first beat of the packet on ``rx`` for ``CNT_PKTS`` and the drop counters, its last beat for ``CNT_TRUNC``, the
write response for ``CNT_WR_ERR`` and ``CNT_CQ_ERR``, the entry on ``cpl`` for ``CNT_CPL`` and the W beat of the
line on ``cq`` for ``CNT_CQ_LINES``. ``CNT_CQ_LINES`` therefore counts a line when it is issued, not at its
response.

Partition registers (target 0 to 3)
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 9 20 8 10 53

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``PORT_BASE``
     - RW
     - 0
     - [14:0] host address bits 47 to 33
   * - 0x001
     - ``MAX_LEN``
     - RW
     - 1518
     - [13:0] largest written packet in bytes, at least 64
   * - 0x002
     - ``FLUSH_TIME``
     - RW
     - 64
     - [9:0] cycles, counted from a line's first byte, after which the line is closed and its burst issued
   * - 0x008
     - ``CNT_PKTS``
     - RO
     - 0
     - [31:0] packets accepted (not dropped)
   * - 0x009
     - ``CNT_DROP_DISABLED``
     - RO
     - 0
     - [31:0] packets dropped on a disabled queue
   * - 0x00A
     - ``CNT_DROP_CREDIT``
     - RO
     - 0
     - [31:0] packets dropped on an enabled queue without credit
   * - 0x00B
     - ``CNT_TRUNC``
     - RO
     - 0
     - [31:0] accepted packets that were truncated
   * - 0x00C
     - ``CNT_WR_ERR``
     - RO
     - 0
     - [31:0] write responses with an error
   * - 0x00D
     - ``CNT_CPL``
     - RO
     - 0
     - [31:0] completions sent
   * - 0x010
     - ``CTX_LO``
     - RW
     - 0
     - context bits 63:0, staging register
   * - 0x011
     - ``CTX_HI``
     - RW
     - 0
     - context bits 127:64, staging register
   * - 0x012
     - ``CTX_CMD``
     - WO
     - \-
     - [7:0] queue, [10:8] op. Reads return 0.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Op
     - Name
     - Action
   * - 0
     - READ
     - Context of the queue to ``CTX_LO`` and ``CTX_HI``.
   * - 1
     - WRITE
     - ``CTX_LO`` and ``CTX_HI`` to the context. Refused with error when the stored ``enable`` is 1.
   * - 2
     - GRANT
     - ``credits`` += ``CTX_LO[15:0]``, saturating at 65,535.
   * - 3
     - ENABLE
     - ``enable`` set to 1.
   * - 4
     - DISABLE
     - ``enable`` set to 0.
   * - 5 to 7
     -
     - Error, nothing changes.

Every op waits for a packet boundary and then does a read-modify-write of the context in 4 cycles with
acceptance stopped. Its response is sent after the write.

Top registers (target 4)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 9 20 8 18 45

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``CQ_BASE``
     - RW
     - 0
     - [17:0] completion address bits 47 to 30
   * - 0x001
     - ``CQ_RING_LOG2``
     - RW
     - 4
     - [3:0] log2 of the lines per ring, 0 to 14. Larger values act and read as 14.
   * - 0x002
     - ``CQ_FLUSH``
     - RW
     - 64
     - [9:0] cycles that a partial completion line may stay open
   * - 0x008
     - ``CNT_CQ_LINES``
     - RO
     - 0
     - [31:0] completion lines written
   * - 0x009
     - ``CNT_CQ_ERR``
     - RO
     - 0
     - [31:0] completion writes with an error response
   * - 0x00F
     - ``TOP_ID``
     - RO
     - 0x4844_5300_0001
     - constant

``CQ_BASE`` and ``CQ_RING_LOG2`` are changed only while no completion is in flight. ``CQ_FLUSH`` can be changed at
any time.

Queue context
=============

One 128-bit word per queue, at the address of the queue in the partition's context SRAM. Every word is 0 after
reset and after BIST, which leaves the queue disabled with no credit.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``ring_offset``
     - next header byte offset in the header ring
   * - 47:24
     - ``ring_size``
     - header ring size in bytes, at least 256
   * - 71:48
     - ``page_offset``
     - next payload start offset in the page region
   * - 95:72
     - ``page_size``
     - page region size in bytes, a multiple of the stride and at least ``MAX_LEN``
   * - 99:96
     - ``stride_log2``
     - payload starts aligned to 2^stride_log2 bytes, 0 to 12 (13 to 15 act as 12)
   * - 115:100
     - ``credits``
     - packets that may still be accepted
   * - 116
     - ``enable``
     - queue enabled
   * - 127:117
     - spare
     - written and read back as stored

Completion entry
================

A 128-bit entry per accepted packet. The partition sends it with ``port``, ``valid`` and ``phase`` at 0, and the
top fills them in.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``hdr_offset``
     - header start offset in the ring (``hdr_start``)
   * - 47:24
     - ``pay_offset``
     - payload start offset in the page region (``pay_start``)
   * - 61:48
     - ``length``
     - written length ``Lw``
   * - 69:62
     - ``hdr_written``
     - written header length ``Hw = min(hdr_len, Lw)``
   * - 77:70
     - ``queue``
     - queue
   * - 79:78
     - ``port``
     - partition index
   * - 80
     - ``truncated``
     - bytes beyond ``MAX_LEN`` were discarded
   * - 81
     - ``write_error``
     - a burst with bytes of this packet had an error response
   * - 125:82
     - \-
     - 0
   * - 126
     - ``valid``
     - 1 for a real entry, 0 in an unused slot
   * - 127
     - ``phase``
     - bit ``CQ_RING_LOG2`` of the ring's line count, so it flips at each pass around the ring

Test access port
================

The TAP follows IEEE 1149.1 on ``tck``, with ``trst_n`` asynchronous. The instruction register is 4 bits wide and
resets to IDCODE.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - Code
     - Instruction
     - DR bits
     - Data register
   * - 0x1
     - IDCODE
     - 32
     - 32'h1000_4001
   * - 0x8
     - MBIST_RUN
     - 1
     - Captures 0. Update-DR with the bit at 1 requests a BIST run of all 34 macros.
   * - 0x9
     - MBIST_RESULT
     - 307
     - Captured at Capture-DR, shifted out on ``tdo`` from bit 0.
   * - 0xF
     - BYPASS
     - 1
     - Bypass register.
   * - others
     - BYPASS
     - 1
     - Bypass register.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - MBIST_RESULT bits
     - Content
   * - 0
     - done, all 34 macros finished since the last start
   * - 1 + 9m
     - fail of macro m (0 to 33)
   * - 9 + 9m : 2 + 9m
     - first failing address of macro m, 0 when none

The instruction register and the run request update on the falling edge of ``tck``. Update-DR of MBIST_RUN
with the bit at 1 gives a run request one ``tck`` period long, and ``trst_n`` never gives one, so a TAP reset never
starts a run.

Capture-DR takes done and the results only when the synchronized done has been 1 on two rising edges of ``tck`` in
a row, and every bit is captured as 0 otherwise. A reset or a start clears done at once and the results only after
the TAP has seen done low, so a capture reads either a finished run or zeros. A change of instruction takes more
``tck`` cycles than the done flag needs to cross back, so a capture after a request never reports the previous run.
A run of the 256-word macros takes 2,560 cycles of ``clk`` (2.6 us), so the result is ready within 100 ``tck``
cycles (4 us) of the request.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Macro m
     - SRAM
   * - 7n + 0
     - partition n, context
   * - 7n + 1
     - partition n, header lines, even
   * - 7n + 2
     - partition n, header lines, odd
   * - 7n + 3
     - partition n, payload bank 0, bits 127:0
   * - 7n + 4
     - partition n, payload bank 0, bits 255:128
   * - 7n + 5
     - partition n, payload bank 1, bits 127:0
   * - 7n + 6
     - partition n, payload bank 1, bits 255:128
   * - 28
     - top, completion staging, bits 255:0
   * - 29
     - top, completion staging, bits 511:256
   * - 30 to 33
     - top, ring pointers of port 0 to 3

A partition's ``bist_fail`` bit m and ``bist_fail_addr`` bits 8m+7 to 8m follow the same order for its own
macros (m = 0 to 6).

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Packets of one queue in the allocator
     - Each packet sees the commits of every earlier packet of its queue. The result is that of handling the
       packets one after another in acceptance order.
   * - A context command and a packet of its queue
     - The command waits until acceptance stops at a packet boundary and every open packet has committed.
       Packets that started before the command see the old context, every later packet the new one.
   * - A context command and an open packet of any queue
     - The rest of the packet is accepted one beat every two cycles. The command runs after the packet's commit,
       and acceptance stays stopped until it is done.
   * - A configuration write of ``MAX_LEN`` and packets in flight
     - A packet whose first beat ``rx`` takes after the edge at which ``cfg_req`` takes the write uses the new
       value, and one taken before that edge the old value. A first beat taken at that same edge uses the old
       value, or the new one when it follows a one-beat packet taken at the edge before.
   * - A configuration write of ``PORT_BASE`` and packets in flight
     - Not specified. Software changes it only on an idle port.
   * - Two configuration requests
     - Served one at a time in arrival order.
   * - A configuration request and the clear after reset or BIST
     - The request waits for READY (``cfg_in_tready`` at the top, ``cfg_req_ready`` at the partition) and is then
       served on the cleared state.
   * - A counter read and an increment in the same cycle
     - The order is free. The read returns the value before or after the increment.
   * - Header write and W read on one staging bank
     - The header write wins and the W read waits a cycle.
   * - A record line and the two staging pairs
     - Line writes win. A waiting record line comes after the W reads while, were it not written, three or
       more cycles would still come before the next line can be formed (two while both header rings have room),
       and before them otherwise. While one pair has room in both rings it is written before the next line is
       formed. A read-back from the payload pair comes before the W reads, one from the header pair after them.
       The location of each record line is recorded, and lines are read back in order.
   * - Write responses and completions of a partition
     - A completion leaves only after every byte of its packet has a response. Completions leave in packet
       order. With ``cpl_ready`` high, a completion is presented on ``cpl_entry`` 2 cycles after the edge at
       which ``wr_bvalid`` is taken for the last response of its packet and of every earlier packet (3 cycles
       after ``wrN_bvalid`` at the top), or 1 cycle after the previous completion when that is later. A record
       that is formed only after that response (a truncated packet whose last beat comes late), that waits for
       its read-back from a record region or that waits for old errored ranges to be dropped leaves later, by a
       time that is not specified.
   * - Completions and completion lines
     - With the completion bus, the port's line unit and the completion port free, an entry of partition N is
       presented in its line on ``cq_awaddr`` at most ``CQ_FLUSH`` + 5 + N cycles after it is presented on
       ``cpl_entry``, or 7 + N cycles for a ``CQ_FLUSH`` below 2.
   * - Errored write responses and completions
     - Every packet with bytes in an errored burst has ``write_error`` set. A stream keeps up to 4 separate
       errored line ranges for the completions still waiting. When its list is full, the newest range is widened
       to the next errored burst, so a packet whose lines lie between the two bursts also has ``write_error``
       set.
   * - Entries of different ports at the aggregator
     - The order between ports is free. Each port's entries keep their packet order.
   * - Ring pointer updates of one ring
     - Updated once per line, with forwarding. Consecutive lines of one ring take consecutive line indices and
       are written in order.
   * - Completion lines of different rings
     - The order is free.
   * - ``CQ_FLUSH`` expiry and a new entry of the same ring in one cycle
     - The order is free. The entry goes into this line or the next one of the same ring.
   * - BIST and traffic
     - A run starts only on a drained engine, with no packet open at the ingress and no burst or completion
       outstanding. After a run that does not, ``rst_n`` must be applied before the engine is used. A packet
       open at the start of such a run is taken after it and commits its old context over the cleared one,
       which enables its queue again with stale offsets, and completions of packets in flight can leave after
       the queues have been programmed again. ``rx_tready``, ``cfg_req_ready`` and ``cfg_in_tready`` fall at one
       edge at the start of the run, and after that edge no AW, W read or completion starts while the macros
       are tested. A VALID that is already high stays high until its handshake, and W beats already read
       ahead are sent. Every macro's contents are lost and the contexts and ring pointers are cleared after
       the run. Registers and counters keep their values through BIST.
   * - A BIST request during a BIST run
     - The run restarts on every macro and the results are cleared.
   * - ``trst_n`` during a BIST run
     - The run goes on and its results are kept. A TAP reset never starts a run.
   * - ``rst_n`` during a BIST run
     - The run is abandoned and the results are cleared with done at 0.
   * - Capture-DR of MBIST_RESULT during a run
     - All 307 bits are captured as 0.
