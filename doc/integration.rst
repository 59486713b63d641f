=================
Integration notes
=================

The engine is a strip placed east to west between the packet-processing cluster to the north and the host
interface to the south. Its outline is set at placement and is given in the specification (section Strip
outline). Each of the four ingress streams enters on the north edge over its own partition, the four write ports
leave on the south edge under their partitions, and the completion port leaves on the south edge at the west end.
Configuration, test access and scan ports are on the west edge, and ``clk`` and ``rst_n`` enter at the middle of
the south edge. The ports and registers are listed in *Interface*.

Clock and reset
===============

``clk`` is 1.0 GHz and must reach the pin at the middle of the south edge. The block builds a balanced trunk from
there to the four partitions and the west end. ``scan_clk`` (100 MHz) replaces ``clk`` at the root mux while
``scan_mode`` and ``scan_en`` are both 1. ``tck`` (25 MHz) is asynchronous to both.

``rst_n`` is synchronized inside the block, so the chip can drive it from any clock. It must be low for at least
32 cycles of ``clk``. The block reaches quiet ports at most 8 cycles after ``rst_n`` falls at the pin. From then
until reset ends no port accepts a transfer and every VALID and READY output is low. The chip must hold the
packet-processing cluster and the host interface in reset through the same window, so that neither side sees a
transfer that the other has abandoned. A reset of the engine alone abandons its outstanding host bursts, which is
safe only because the host interface is reset with it.

After reset the block clears its queue contexts and ring pointers, which takes 256 cycles. Until then
``rxN_tready`` and ``cfg_in_tready`` stay low, so an access in the first cycle after reset simply waits. Every
branch of the reset pipeline releases in the same cycle, so the readies rise at fixed edges. Counting the rising
edges of ``clk`` from the first one at which ``rst_n`` is sampled high as edge 1, ``cfg_in_tready`` rises at edge
261 and every ``rxN_tready`` at edge 262, one later because each partition registers its reset once more. The
first transfer can therefore take place at edge 262 on ``cfg_in`` and at edge 263 on ``rxN``. Every queue starts
disabled with no credit, so software must program the contexts before traffic is accepted.

``trst_n`` resets the TAP alone. It can be pulsed at any time without disturbing traffic or BIST results, and it
never starts a BIST run. It must be held low in shift and capture.

A four-state netlist simulation of each level (``make xsim-port`` and ``make xsim-top``) checks that no VALID or
READY output is high and no control output is unknown from the 8th cycle of reset on.

Port budgets
============

Every budget is counted from the mean clock arrival at the block's port registers, and it is the part of the
cycle that lies outside the block.

.. list-table::
   :header-rows: 1
   :widths: 24 46 10 20

   * - Interface
     - Ports
     - Edge
     - Budget
   * - ingress
     - ``rxN_*``
     - north
     - 400 ps
   * - write ports, completion port
     - ``wrN_*``, ``cq_*``
     - south
     - 500 ps
   * - configuration
     - ``cfg_in_*``, ``cfg_out_*``
     - west
     - 550 ps
   * - scan (shift)
     - ``scan_in``, ``scan_out``
     - west
     - 4 ns
   * - test access
     - ``tck``, ``tms``, ``tdi``, ``tdo``
     - west
     - 16 ns

The ingress has only buffers between the top's north pins and the partitions, so the cluster drives the first
registers of a partition directly and must meet its 400 ps at the top pin. The write ports pass through one
register slice of the spine, and the other south and west ports are registered in the top. Outside shift the
scan ports take the west budget of 550 ps with a multicycle of 10 core cycles (hold 9). While ``scan_en`` is 0 no
flop loads its scan input, and the tester must read ``scan_out`` only in shift. The specification lists every
timing exception of the constraints with its reason (section Timing exceptions).

Partition boundary
------------------

Inside the block, every data port of a partition meets a register of the top. The partition registers its ports
at the pins, except ``wr_awready``, ``wr_wready`` and ``cpl_ready``, which drive only the load enable of the
partition's output registers. These three inputs must therefore come straight from a register in the top's south
band: the input ready of the spine slice for ``wr_awready`` and ``wr_wready``, and the ready register of the
collect stage for ``cpl_ready``. A change of the top that drives them through logic breaks the partition's
budget. The partition's port budgets are derived from the top's in the specification (section Port budgets).

Test modes
==========

Scan
----

The block has 72 chains: 16 in each partition (``scan_in`` bits 16n to 16n+15 for partition n) and 8 in the top
(bits 64 to 71). The chip's compressor lies outside the block and drives them, as the chip's DFT references
describe (*DFT insertion*, section 3.1, and the external flow in *EDT external and internal flow*, section 2).
Chains are balanced within 2% of each other at each level. A lockup latch ends every partition chain at the
partition boundary. The chain report (``make chain-report``) gives the order, length and lockup latches of every
chain, traced on the routed layouts of both levels.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - Clock
     - Pins held
   * - shift
     - ``scan_clk`` 10 ns
     - ``scan_mode`` 1, ``scan_en`` 1, ``trst_n`` 0, ``clk`` 0
   * - capture
     - ``clk`` 1.0 ns
     - ``scan_mode`` 1, ``scan_en`` 0, ``trst_n`` 0, ``scan_clk`` 0

The tester stops both clocks while ``scan_en`` changes. The tck domain is not on any chain, because it runs on its
own clock and holds the test mode. ``trst_n`` held low keeps it quiet. In scan mode the SRAMs are blocked and
return their write data, so no unknown value reaches a chain, and their contents are kept. Clock gates take
``scan_en`` as their test enable.

The constraints of each level and each mode (func, shift, capture, mbist) are kept in ``constraints/hds_top/``
and ``constraints/hds_port/``, and are handed off as written from the final layout (see Hand-off views). A netlist
simulation of each level (``make scan-sim-port``
and ``make scan-sim-top``) shifts a pattern through every chain and checks captures with ``scan_en`` at 0 for
unknown values.

Memory test
-----------

All 34 SRAMs are tested by March C- at 1.0 GHz, started and read through the TAP. A run must start on a drained
engine, as the interface document states under Requests that meet. It destroys the contents of every macro,
including the queue contexts, so the engine must be programmed again after it.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Step
     - TAP action
     - Result
   * - 1
     - Stop traffic and let it drain.
     - nothing is in flight
   * - 2
     - Load instruction 0x8 (MBIST_RUN), shift a 1 into the data register, pass Update-DR.
     - every engine starts, READY outputs go low
   * - 3
     - Wait at least 100 ``tck`` cycles.
     - the 2,560-cycle run has finished
   * - 4
     - Load instruction 0x9 (MBIST_RESULT), pass Capture-DR, shift out 307 bits from bit 0.
     - bit 0 is done, then fail and first failing address for each macro
   * - 5
     - If done is 0, repeat step 4.
     -
   * - 6
     - Program the queue contexts again.
     - the engine clears contexts and ring pointers after the run. Counted from the edge at which they fell in
       step 2, every ``rxN_tready`` rises 2,821 cycles later and ``cfg_in_tready`` 2,823 cycles later.

The macro numbering and the result layout are given in the interface document, section Test access port.

Power
=====

The supply comes from VDD and VSS bumps at 50 um pitch over the whole strip, which feed an M8 and M9 mesh. M8 and
M9 are for power only. The block's target is a static IR drop of 3% per rail at 1.25 times the power of line-rate
65-byte packets on all four ports. Drop is linear in power, so this is 2.4% at the workload's own power, shared as
0.8% in the partitions and 1.6% in the top.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macros
     - Each
     - Count
     - Total
   * - 256x128 (partition)
     - 4 mW
     - 20
     - 80 mW
   * - 64x256 (partition and top)
     - 4 mW
     - 10
     - 40 mW
   * - 256x32 (top)
     - 1.5 mW
     - 4
     - 6 mW
   * - all macros
     -
     - 34
     - 126 mW

The macro figures are the specification's allowances. The power of the line-rate workload at sign-off, from the
final netlist with its parasitics, is 79.32 mW for each partition (hds_port run 12) and 373.8 mW for the top with
its four partitions (hds_top run 18).

Hand-off views
==============

``make handoff`` builds every view below from the checkout and copies it into ``build/handoff/``, with the
SHA-256 digest of each file in ``MANIFEST``. ``make signoff`` ends with it, after the sign-off command and the
project's own checks. A file name carries its level (``hds_port`` or ``hds_top`` for LEVEL) and its mode.

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - View
     - Files
     - Content
   * - GDS
     - ``hds_port.gds``, ``hds_top.gds``
     - Routed layout of each level, the top with the partitions merged. The kit's SRAMs have no drawn layout and
       stay empty cells.
   * - LEF
     - ``hds_port.lef``, ``hds_top.lef``
     - Abstract of each level, pins and blockages
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - Timing view of each level at the slow and fast corners, from the routed layout and its SPEF under the func
       constraints
   * - netlist
     - ``hds_port.v``, ``hds_top.v``
     - Final Verilog netlist of each level, scan stitched
   * - SPEF
     - ``hds_port.spef``, ``hds_top.spef``
     - Extracted parasitics of each level. The kit's extraction rules hold one process corner, so one file serves
       both corners.
   * - SDC
     - ``LEVEL_MODE.sdc``
     - Constraints of each level in each of the four modes, written from the final layout. The port budgets stand
       against the clock arrival of that layout, so the files source nothing.
   * - chain report
     - ``chains.rpt``
     - Order, length, parity and lockup latches of the 72 chains, traced from each ``scan_in`` port through the
       partition or the top's own flops to its ``scan_out`` port
   * - BIST simulation
     - ``sim/LEVEL_bist_clean.log``, ``sim/LEVEL_bist_faulty.log``
     - Netlist simulation of each level, clean and with one faulty macro
   * - scan and reset simulations
     - ``sim/LEVEL_scan.log``, ``sim/LEVEL_reset.log``
     - Netlist simulations of each level: shift and capture through every chain, control outputs in reset

The simulation logs are those that ``make signoff`` writes on the final netlists, and the hand-off stops if one
of them has not passed or is older than its netlists. The Liberty views carry the func arcs alone, so shift,
capture and mbist across a partition boundary are timed on the netlists and SPEF of both levels, as
``make flat-timing`` does.
