=============
Design review
=============

The plan was reviewed against the requirements before any design work, by reviewers who had no part in it and
who worked concrete cases through it. Rows DR-1 to DR-14 are the findings of that review. Rows SR-1 to SR-6 are
the findings of a second review of the revised plan. Rows M-1 to M-3 are the counterexamples of the protocol
models. Rows R-1 to R-5 are cases found while the RTL was written and run, each of which changed the plan, and
rows R-6 to R-25 are faults that the bench runs, the netlist simulations and sign-off found, each fixed in the
RTL, the layout flow or the bench. Every fix is part of the specification. The last column names the bench run, model, simulation or layout run
that covers the case. Bench runs are named as in the testbench (``+test=NAME``), netlist simulations by their make
target, and layout runs by their records in runs/. "Pending" marks a check that has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Line-rate 65-byte packets on one queue. The context was written back before the length was known, so the
       next payload started one byte early. A 1500-byte payload at offset 64,500 of a 64 KB region ran 410
       bytes past it.
     - serious
     - Start offsets and credit check at the first beat, advances committed after the last beat, payload wrap
       when less than ``MAX_LEN`` remains, one stall cycle after a one-beat packet.
     - Murphi model alloc, wrap
   * - DR-2
     - Back-to-back 64-byte packets on one queue at ``hdr_len`` 14. A partial header line waited for two later
       packets, so its last byte reached the SRAM after 13 cycles, and a top ingress register and a bank
       collision each added one more.
     - serious
     - Latency counted from the north pin, buffers only on the top's ingress, at most 7 cycles of pipeline,
       open lines written through and rewritten (see SR-3), header writes win bank collisions.
     - header latency assertion in every run, stress
   * - DR-3
     - 64-byte packets at ``hdr_len`` 14 with records spilled into the payload staging. The payload needs 3.1
       of 4 accesses per packet and the records 1.0 more, so the input falls, to 80% at ``hdr_len`` 0.
     - serious
     - A record region in both pairs, each record line steered to the pair with a free slot, a location bit per
       line, regions sized from the record lifetime (see SR-5).
     - stress
   * - DR-4
     - Stress run with responses 256 cycles after the last W beat. An entry also spans the W beats and three
       register stages each way, about 268 cycles, so 32 entries give 0.955 beats per cycle.
     - serious
     - ``BURSTS`` of at least 34 (40 after SR-5 and R-1), response time counted at the south pin, flush time
       above the fill time of the slowest stream in the stress run.
     - stress
   * - DR-5
     - 64-byte packets alternating between two queues. No lines merge, a packet needs about 3.9 W beats in
       bursts of 1 to 3 beats, each completion takes a line of its own, and no bound was stated.
     - serious
     - Bounds of the write port, the tracker and the completion port stated with their formulas. One beat per
       cycle holds for one queue per port.
     - rate (strided and alternating)
   * - DR-6
     - TAP registers on a top chain shift at 25 MHz while the rest of the chain shifts at 100 MHz, so bits are
       lost.
     - serious
     - The tck domain left out of scan with its reason, ``trst_n`` low in shift and capture, no chain ending on
       a synchronizer's first stage.
     - ``make scan-sim-top`` (all 72 chains shifted with ``trst_n`` low), crossings check in shift and capture
       (passes at the partition; at the top it listed only the run request's register under another name,
       and has not been run again since that entry was corrected)
   * - DR-7
     - A 2-cycle ``rst_n`` pulse. The host leaves reset while partition 3, 6 cycles down the reset pipeline,
       still drives AW and W, and its next burst looks to the host like the old one's tail.
     - serious
     - Reset latency of at most 8 cycles to every port, ``rst_n`` low for at least 32 cycles, every VALID and
       READY low from the 8th cycle, the neighbours held in reset through the same window.
     - reset_core
   * - DR-8
     - ``clk`` entering at the west end arrives about 510 ps late at partition 3, so its spine registers sit far
       from the mean and a south output misses by 170 ps.
     - serious
     - ``clk`` and the root mux at the middle of the south edge, a balanced trunk, port registers balanced to the
       mean arrival.
     - floorplan check, clocks check of hds_port run 3, flat timing in every mode in hds_top run 5 (func
       -71.8 ps and capture -200.2 ps, open)
   * - DR-9
     - First outline. The partition's north band needs about 16 um for 2,760 flops and the rotator muxes at 46%,
       more than the 12 um left beside 84 um macros in 108 um, and the top's 21 um south band had 540 east-west
       wires on 765 tracks before its own cells.
     - serious
     - Partition about 118 um tall, a 24 um south band, scan and BIST wiring in a 6 um north band, a completion
       bus two entries wide, outline set from the trial placement.
     - trial route in hds_port run 1, routes in hds_port runs 2 and 3 and hds_top runs 3 to 5, floorplan
       check
   * - DR-10
     - The top's staging and ring pointer SRAMs ran at exactly 100% in the stress, so one partial line or one
       ``cq_wready`` stall left a backlog that never drained.
     - minor
     - Closed lines bypass the staging when it is empty, ring pointers updated once per line.
     - stress
   * - DR-11
     - A credit grant read in one free slot and written several packets later restored old pointers.
     - minor
     - Read-modify-write through the allocator's update path at a packet boundary, in 4 cycles with acceptance
       stopped, whole-word writes only to disabled queues.
     - Murphi model alloc, random
   * - DR-12
     - An unaligned aperture base let a burst cross 4 KB.
     - minor
     - Addresses formed by concatenation with the base above bit 33.
     - host model check of every AW, in every run
   * - DR-13
     - The ingress skid was shallower than the ready loop.
     - minor
     - No top register on the ingress, skid sized to the loop.
     - backpressure
   * - DR-14
     - The scan-out path through the end-of-chain lockup latch had 9 ps of margin.
     - minor
     - Central clock entry, at least 5% of the shift period kept as margin.
     - shift timing in hds_port run 3 (+32.4 ps) and hds_top run 5 (+3.2 ps at the top, -19.7 ps flat, open)
   * - SR-1
     - A packet's commit overwrote a configuration change made while the packet was arriving.
     - serious
     - Context commands wait for a packet boundary and for the open packets to commit.
     - Murphi model alloc, random
   * - SR-2
     - Contexts and ring pointers were undefined after power-up.
     - serious
     - Hardware clear of every context and ring pointer after every reset and every BIST run, with READY low
       until it is done.
     - reset_core, bist
   * - SR-3
     - Writing open header lines through at once overloads the header pair at ``hdr_len`` 54 and 64.
     - serious
     - An open header line waits up to 2 cycles in the merge register for a same-queue follower, within the
       9-cycle budget.
     - stress, header latency assertion
   * - SR-4
     - A packet longer than ``MAX_LEN`` ran past its page region.
     - serious
     - Truncation at ``MAX_LEN``, with the ``truncated`` flag in the completion.
     - wrap
   * - SR-5
     - The tracker and the record regions were sized without the flush wait of a slow stream.
     - serious
     - ``BURSTS`` set to 40, record regions sized for ``hdr_len`` 1 and 63 with the flush wait (84 record lines
       in the header pair and 256 in the payload pair after R-1), and both cases added to the stress run.
     - stress, slow (sustained ``hdr_len`` 1 and 63)
   * - SR-6
     - SRAM outputs were unknown in scan capture.
     - serious
     - In scan mode the wrappers block the macro and return a shadow register that loads the write data, so
       capture sees known values from scannable flops and the read logic starts at a clock edge (R-13).
     - captures of ``make scan-sim-port`` and ``make scan-sim-top`` (no unknown bit, see R-10)
   * - M-1
     - Allocator model without the stall cycle after a one-beat packet. A follower's first beat in the next cycle
       opens a second packet while the first is still open, and its start falls in the first one's commit cycle.
     - serious
     - One cycle of ``rx_tready`` low after every one-beat packet, kept in the RTL.
     - Murphi model alloc (seeded fault), models (one-beat packets back to back on one queue)
   * - M-2
     - Allocator model without the bypass from the pending write. A follower reads its context while its
       predecessor's commit waits in the write register behind a read, and starts from the stale context.
     - serious
     - Forwarding from the write register as well as from the commit, held in an override register until the
       start.
     - Murphi model alloc (seeded fault), stress (back-to-back packets on one queue)
   * - M-3
     - Completion model with a list of 2 errored ranges. Errored bursts of one stream pile up while the oldest
       record waits for a response of the other stream, the list overflows and a packet with an errored line is
       released without ``write_error``.
     - serious
     - A full list widens its newest range, so a packet between two errors may also be reported, never fewer
       than the truth. The RTL keeps 4 ranges per stream.
     - Murphi model completion, errors, models (7 separate errored ranges per stream behind a waiting
       completion, widened reports accepted by the reference model)
   * - R-1
     - Back-to-back 64-byte packets on one queue at a sustained ``hdr_len`` of 1 with ``FLUSH_TIME`` at 128. The
       records need 97 lines against the header pair's 84, the overflow into the 98% busy payload pair waits for
       read-back slots, and the input falls to 0.80 beats per cycle.
     - serious
     - ``FLUSH_TIME`` resets to 64, which needs 81 record lines. Every stress ``hdr_len`` from 0 to 128 then
       holds one beat per cycle.
     - back end stress runs (see the specification's results), slow (sustained ``hdr_len`` 1 and 63 at
       ``FLUSH_TIME`` 64)
   * - R-2
     - Registered ready inputs at the partition pins. A full-rate sender cannot hold VALID and data stable
       behind a ready that arrives a cycle late without losing every other cycle.
     - serious
     - ``wr_awready``, ``wr_wready`` and ``cpl_ready`` drive only the load enable of their output register and
       come straight from a register of the top.
     - stress, backpressure
   * - R-3
     - The BIST run request as a level toggle in the tck domain. An asynchronous ``trst_n`` clears the toggle,
       the clk domain sees an edge, and BIST starts under traffic and destroys the contexts.
     - serious
     - A run request one ``tck`` period long, updated on the falling edge of ``tck``, so a TAP reset never starts
       a run.
     - reset_tap, bist
   * - R-4
     - A ring pointer lookup in the cycle in which the previous ring's count arrives. The write-back data
       depends on the read data in one cycle, and in scan mode, where the wrapper returns its write data, this is
       a loop.
     - minor
     - A new ring is looked up one cycle after the previous count arrives, so one port closes at most one line
       every 3 cycles, which the completion port's one line per cycle hides when all ports are busy.
     - rate (alternating), capture timing in hds_top runs 3 to 5
   * - R-5
     - First synthesis of the partition. 54,302 cells against the 26,000 planned, and 7,694 um2 of logic that
       needs about 16,700 um2 at 46%, against about 12,700 um2 beside the macros in the 176 x 130 um outline.
     - serious
     - No function cut. The outline is set again from the trial placement, at the height of the macro row and
       wider.
     - hds_port runs 1 to 3, floorplan check
   * - R-6
     - Stress run. A header or page wrap closes two lines of a stream in one cycle, and the write master takes
       one close event per cycle, so its close queue held 2 events, the hold threshold, and ``rx_tready`` fell for
       1 or 2 cycles at every ring wrap on every port (0.9915 beats per cycle). With the wrap stall gone, the
       4-line W read-ahead ran dry after bank collisions and the header hold fired (0.9950).
     - serious
     - Close queue of 12 with the hold at 3, so a lone double close does not hold. W read-ahead of 6 lines with
       narrower entries (line, first lane and three flags), the strobes formed at the W output.
     - stress (1.0000), wrap, random
   * - R-7
     - Stress run. Four partitions at full rate fill the two-entry completion bus exactly, and partition 0
       merged last, so it got only the lanes left free further east. At cycle 3,800 stages 1 to 3 had sent 1,460
       entries each and stage 0 1,043. Port 0's records filled the header record region and held its input.
     - serious
     - Partition 0's stage passes the shared word on unchanged and sends its entries on a lane of its own, so
       the last hop into the aggregator is three entries wide. Ports and credits are unchanged.
     - stress (port 0 2,570 beats in 2,570 offered cycles)
   * - R-8
     - Strided run at stride 32 or 64 with 50-byte payloads. Every partial line ended its burst, so each packet
       sent its own 2-beat payload burst and the tracker held the rate at 0.268 beats per cycle.
     - minor
     - A partial line carries its end lane in its last byte, a burst keeps a partial flag per line, and a line
       closed by a discontinuity stays inside its burst when the next line of its queue follows it.
     - rate (strided 0.841 against a bound of 0.821)
   * - R-9
     - Back end random run (seed 4). A record line waited for its preferred pair while the other pair had a free
       slot, and turned urgent only once the assembly register was full. The next record could then arrive in the
       following cycle and overwrite the waiting line, which the write master's assertion caught.
     - serious
     - A record line takes a free slot in the other pair when its preferred pair has none, and it turns urgent as
       soon as the next record is on its way, which gives it two cycles of priority.
     - the assertion in every bench run, random, backpressure, errors
   * - R-10
     - Scan capture simulation of the partition. The March engines compared the raw macro output, which is
       unknown in scan capture, and 11 captured bits were unknown.
     - serious
     - The engines read the wrapper's output, which returns the write data in scan mode.
     - ``make scan-sim-port`` and ``make scan-sim-top`` (no unknown bit)
   * - R-11
     - Scan shift simulation of the top. The top left the partitions' ``scan_in`` and ``scan_out`` unconnected,
       so only the top's own 8 of 72 chains could be traced.
     - serious
     - The top passes ``scan_in[63:0]`` and ``scan_out[63:0]`` to and from the partitions.
     - ``make scan-sim-top`` (72 of 72 chains)
   * - R-12
     - Reset netlist simulation. ``wr_wlast`` of the partition and ``wrN_wlast`` of the top were unknown from
       the 8th cycle of reset on, because neither output register had a reset.
     - serious
     - ``wr_wlast`` and the spine slice's last-beat register get a synchronous reset.
     - ``make xsim-port`` and ``make xsim-top``
   * - R-13
     - Routed timing in capture. The scan-mode path of the wrappers from the write data to the read data chained
       the write logic and the read logic in one cycle, and 1,763 endpoints missed by 261 ps.
     - serious
     - A shadow register of the write data, loaded while ``scan_mode`` is 1, gives the read data in scan mode.
       It first sat behind a clock gate, which the equivalence check could not pair with the mapped ICG cell,
       and now loads through a plain enable.
     - hds_port run 8 (sign-off slack in capture, +64.5 ps at SS)
   * - R-14
     - Sign-off equivalence of the routed partition. The tree stage hung three SRAM clock pins on the leaf of
       the nearest scan flop, which was a shadow register behind its clock gate, so those SRAMs got no clock in
       function.
     - serious
     - SRAM clock pins join leaves of their own ungated clock only, at both levels.
     - hds_port run 8 (equiv passes)
   * - R-15
     - Gate-level runs of the top from a random start. ``trst_n`` was already low at time 0, so the TAP's
       asynchronous reset never acted in simulation, a random run request started BIST after the clk reset,
       and the RTL assertions fired before reset reached the partitions.
     - minor
     - The bench lets ``trst_n`` fall once at power-up, and the assertions wait for 16 cycles of reset.
     - every run from random starts (seeds 1 to 8)
   * - R-16
     - Placed timing of the top. The farthest partition's configuration response and BIST done reached the west
       end's logic in the same cycle across the strip, and ``cfg_in_tvalid`` and ``cfg_out_tready`` fed the
       router's state logic from their 550 ps budgets (up to -120 ps at SS). ``cq_wready`` reached the
       aggregator's staging SRAM enables.
     - serious
     - Partition responses and BIST flags are registered at the west end, both configuration streams pass a
       two-entry slice with a registered ready, and the completion port has a skid register.
     - hds_top run 9 (the top's own timing within 1 ps), bench at both levels
   * - R-17
     - Flat timing of the routed top. The tree builder balanced each partition pin against the view's longest
       insertion, so the partitions' registers ran 38 ps ahead of the top's own, and flat timing counted the
       top's ports from an early reference (func -22.0 ps, shift -26.1 ps, hold -2.9 ps).
     - serious
     - The tree stage delays each partition's clock pin to the top registers' mean arrival.
     - hds_top run 10 (flat func +12.1 ps, shift +14.5 ps, hold +6.8 ps)
   * - R-18
     - Detailed routing of the top. Under the west end of partition 0's pin field its configuration pins meet
       the completion and configuration lanes of all four partitions, which run west through the south band
       on M2, M4 and M6 only. With a 23.76 um band the router left 15 to 33 shorts beside the M5 strap vias,
       and keeping more of M2 free pushed nets over the partition (setup -13.9 ps, 19 pins over the slew limit).
     - serious
     - The south band is 28.08 um tall.
     - hds_top run 11 (routed in one call, flat func +5.5 ps)
   * - R-19
     - Static drop of the top. M8 and M9 straps of 1.6 um at 25 and 50 um pitch carried the four partitions'
       314 mW from the bumps, and the drop reached 8.31% of VDD at a partition against at most 1.6%. The bump
       generator also placed three rows where four fit.
     - serious
     - M8 and M9 straps of 2.0 um at 10 um pitch, four rows of bumps with a feed point every 2 um under each
       pad.
     - hds_top run 12, ``make ir-spread-top``
   * - R-20
     - Reset of the top. The configuration input slice took beats while the router was held, so
       ``cfg_in_tready`` rose 5 cycles after reset, inside the 256-cycle ring pointer clear, and would do so in
       BIST.
     - minor
     - A register of the router's hold shuts the slice's input and ``cfg_in_tready``.
     - every bench run (no ready output within the clear)
   * - R-21
     - Top with 1,500-byte packets on one packed queue per port, write responses one cycle after the last W beat,
       and the completion port stalled for 5,000 cycles. A stream's acknowledged line count ran more than 2,048
       lines past the oldest record, which the 12-bit compare then read as unacknowledged for good, so 246
       completions never left and the ports took no more traffic.
     - serious
     - The back keeps the last line of each stream's newest released completion and holds the input while a
       stream has 1,024 or more lines beyond it.
     - backpressure (long stall phase)
   * - R-22
     - Top with packets of 1 to 64 bytes on two packed queues per port and the completion port stalled in
       rounds. With the payload record region full, a waiting record line had one candidate bank, which the
       header line writes took in the cycles before the next record line was formed, and two records were
       overwritten (the write master's assertion).
     - serious
     - Each record region is two rings, one per bank. A waiting record line is written within three cycles into a
       ring whose bank no line write takes (order and ring choice as in R-24 and R-25), and the hold keeps one pair with
       room in both rings.
     - backpressure (record rings filled under a stall, stall rounds of 4,000, 1,000 and 30 cycles, a stall with
       half the bursts in error)
   * - R-23
     - Capture-DR of ``MBIST_RESULT`` within two ``tck`` edges after an ``rst_n`` clear that follows a failing
       run. The scheduler cleared done and the results in the same cycle while the TAP still held done, so the
       capture read done 1 with the results cleared.
     - serious
     - The results are cleared only after the TAP's synchronized done has returned low to ``clk``, and
       Capture-DR takes the results only after done on two ``tck`` edges in a row.
     - bist (captures 8 to 88 ns after ``rst_n`` falls)
   * - R-24
     - Back-to-back 64-byte packets on one queue at ``hdr_len`` 1, 3 or 5 from odd ring offsets (and offset 2 at
       ``hdr_len`` 3) ran at 0.73 to 0.99 beats per cycle. The header line writes kept one header bank busy, the
       record lines went to the other ring, one 42-line header ring filled, and record lines went to the payload
       pair, where each took a bank from a W read.
     - serious
     - A pair's record lines alternate between its rings. A patient line comes after the W reads and takes only
       the preferred ring (when a line is patient: R-25). An urgent line comes before them, and in an open pair
       it leaves the W reads their banks where another free bank is left.
     - slow (second phase, ``hdr_len`` 1, 3, 7 and 5 from ring offsets 11, 15, 11 and 31), stress,
       ``make record-table``
   * - R-25
     - Back-to-back 64-byte packets on one queue at ``hdr_len`` 1 and a ``FLUSH_TIME`` of 128 ran at 0.7611 beats
       per cycle (least over ring offsets 0 to 31), below the 0.8011 that the plan gave, and at a ``FLUSH_TIME``
       of 72 at 0.77 to 0.96 at ``hdr_len`` 1 to 5. A record line was patient only in its first cycle and only
       while both header rings had room. With the header record rings full it was urgent at once, went to the
       payload pair ahead of the W reads and took a bank that a W read wanted.
     - serious
     - A waiting line is patient while three or more cycles would still come before the next line can be
       formed, or two while both header rings have room, judged from the assembly register and the records one
       and two cycles ahead. A read-back from the payload pair goes ahead of the W reads.
     - slow (``FLUSH_TIME`` 72 and 128 phases), Murphi model record, ``make record-table``
