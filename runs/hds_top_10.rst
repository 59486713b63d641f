hds_top run 10: partitions aligned with the top's registers
===========================================================

What ran
--------

``make BUILD=build/r9 NUM_THREADS=8 finish-top`` with the tree stage of commit e71a713, then its three routed
ECO rounds and the finish again with the 5 ps setup margin of that commit, then ``make report-top``, flat
timing, the netlist simulations of both levels and a sign-off run of the top without its mutants and DRC.

Cause and fix
-------------

The tree builder balances each partition's ``clk`` pin against the longest insertion delay of the partition's
view (242 ps at SS), while the partition's registers sit near the middle of its shortest and longest (217 ps).
After the tree the stage now puts delay buffers at each partition pin until the pin's arrival plus the view's
middle insertion lies within 10 ps of the mean arrival at the top's own registers::

   top_cts: u_port0 clock pin behind 1 buffers, 2.1 ps short of the registers' mean of 632.5 ps
   top_cts: u_port1 clock pin behind 1 buffers, 3.9 ps short of the registers' mean of 632.5 ps
   top_cts: u_port2 clock pin behind 1 buffers, 0.5 ps short of the registers' mean of 632.5 ps
   top_cts: u_port3 clock pin behind 1 buffers, 6.2 ps short of the registers' mean of 632.5 ps

The first finish of this layout left two endpoints 0.2 ps short in func, so the routed ECO rounds now repair
setup with a 5 ps margin.

Reports
-------

::

   func slow: worst slack max 5.1 tns max 0.0 worst slack min 19.1 tns min 0.0
   func fast: worst slack max 175.7 tns max 0.0 worst slack min 6.8 tns min 0.0
   shift slow: worst slack max 26.0 tns max 0.0 worst slack min 19.1 tns min 0.0
   shift fast: worst slack max 292.0 tns max 0.0 worst slack min 6.8 tns min 0.0
   flat_timing: func slow setup 12.1 ps hold 19.1 ps
   flat_timing: func fast setup 175.6 ps hold 6.8 ps
   flat_timing: shift slow setup 14.5 ps hold 19.1 ps
   flat_timing: shift fast setup 292.2 ps hold 6.8 ps
   scan hds_top: 72 of 72 chains traced with 69853 of 69853 scan flops, lengths 898 to 1544, ..., 0 misses: PASS
   bist hds_top with word a5 faulty in every 256x128 macro: ..., 0 misses: PASS
   reset hds_top: 28 control outputs checked on 432 cycles from cycle 8 of reset, 0 missed: PASS

Capture and mbist give the same figures as func. The top's own 8 chains hold 12,349 scan flops, 1,543 to 1,544
each (spread 0.06%). The die is 1137.5 x 185.2 um (6.1:1), and the top's SLVT share is 18.4% of its 64,245
cells.

================================ ============ ============ ============
Figure                           Run 8        Run 9        This run
================================ ============ ============ ============
Top flow, func SS (ps)           -92.6        -0.4         +5.1
Flat, func SS (ps)               -75.7        -22.0        +12.1
Flat, shift SS (ps)              +20.3        -26.1        +14.5
Flat hold, worst (ps)            +1.2         -2.9         +6.8
================================ ============ ============ ============

Sign-off
--------

``signoff run signoff/hds_top.toml -D build=build/r9 -j 6 --record`` on this layout, started with the bench of
commit 776f260::

   FAIL  gatesim      21 of 24 items passed, 632 s
   PASS  mutants      2 of 2 items passed, 1169 s
   PASS  lvs          7 of 7 items passed, 4469 s
   PASS  power        3 of 3 items passed, 7677 s
   PASS  crossings    12 of 12 items passed, 7775 s
   FAIL  electrical   24 of 25 items passed, 8161 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   PASS  slack        78 of 78 items passed, 8171 s
   PASS  drc          3 of 3 items passed, 8587 s

The sign-off timer's worst slacks with the partition views are +4.0 ps setup in func at SS, +121.7 ps in shift
at SS and +6.7 ps hold at FF. The gate-level runs failed in the bist run (all four starts, both netlists) and in
reset_core (final netlist): the bench's TAP driver changed ``tms`` in the time step of a rising ``tck`` edge, and
the bench changed the scan controls on a rising ``clk`` edge, so the netlist saw the TAP one state ahead and the
root mux cut a clock pulse. With the bench of commit d64dc30, which drives both in the low phase of their clock,
``signoff run signoff/hds_top.toml -D build=build/r9 --only lock,design,bench,gatesim`` passes 24 of 24
gate-level runs. ``rst_n`` reaches the reset synchronizer's first scan flop without a port buffer, because the
flow's port buffering counts a port that only reaches flops as buffered. The size check stays open (45,262 cells
against 42,000). All three stand in ``signoff/pending``.

Not checked
-----------

The ECO rounds and the finish of this run were started by hand with the make recipe's commands after the margin
changed, so the earlier stages were not run again with the new margin in place; they do not read it. The
sign-off run had not finished its remaining checks (ir, routing, clocks and the constraint checks) when the
session's runs were stopped, so its verdict and record were not written.
