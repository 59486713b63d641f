hds_top run 17: the top of hds_port run 11
==========================================

What ran
--------

``make BUILD=build/r18 NUM_THREADS=8 finish-top`` against hds_port run 11 in the same build folder, three times
(runs 17a, 17b and this run), each followed by ``make BUILD=build/r18 NUM_THREADS=14 flat-timing``; then the own
checks on the final netlists and the whole sign-off run. The top's RTL is that of run 16; the partition's RTL
changes with commits c03b4d9 and c16b381 (record ring order and choice), and the partition is 0.22 um wider.

Cause and fix
-------------

- Run 17a, the flow of run 16: flow setup at SS +5.9 ps, flat func, capture and mbist setup at SS -0.97 ps from
  ``cfg_in_tdata[51]`` into ``u_cfg_in_slice.spare_data[51]``. The path carries seven hold buffers, four before and
  three after the slice's input mux, which the routed hold rounds (12 ps of margin) had added down to the flow's
  zero of setup. The flow read the path at +6.6 ps. The input budget counts from a reference register near the
  mean clock arrival, which flat timing picks among the partitions' registers too, and its clock arrived about 9
  ps later there. The same flat script run in OpenROAD itself picked a register 21.5 ps earlier and read +20.6
  ps; the check runs in the layout tool (tools/README.rst), and its reading is the one reported. The path's
  shift hold at FF had about 30 ps to spare in that OpenROAD session.
- Run 17b: each routed round ends with a setup round that only sizes and swaps cells, so that no hold buffer is
  removed, at the routed rounds' 10 ps margin. Flat setup -0.61 ps on the same path (flow +8.6 ps).
- This run: that last round keeps 20 ps (``eco_final_setup_margin``, commit a3775d1).

Reports
-------

::

   flat_timing: func slow setup 5.6 ps hold 26.3 ps
   flat_timing: func fast setup 189.8 ps hold 9.0 ps
   flat_timing: shift slow setup 30.8 ps hold 26.3 ps
   flat_timing: shift fast setup 310.0 ps hold 9.0 ps
   flat_timing: capture slow setup 5.6 ps hold 26.3 ps
   flat_timing: mbist slow setup 5.6 ps hold 26.3 ps

============================== ========= ========= ========= =========
Figure                         Run 16    Run 17a   Run 17b   This run
============================== ========= ========= ========= =========
Setup, func SS, flow (ps)      +8.1      +5.9      +8.6      +14.8
Setup, func SS, flat (ps)      +7.6      -0.97     -0.61     +5.6
Setup, shift SS, flat (ps)     +20.5     +21.1               +30.8
Hold, FF, flat (ps)            +9.6      +9.0                +9.0
============================== ========= ========= ========= =========

Run 17b's shift and hold figures were not read. The strip is 1157.87 x 189.54 um (6.1:1). Detailed routing ends
with 0 violations. The own checks on the final netlists pass: ``check-floorplan-top`` (8 chains of 1,544 flops),
the scan shift of all 72 chains with 0 unknown bits, BIST clean and with a faulty 256x128 model at both levels,
the reset check of 17 and 28 control outputs and the chain report (71,444 of 71,444 scan flops in 72 chains). The
SLVT share is 19.3% of 69,344 cells (``make vt-share-final``). ``make ir-spread-top`` reads 1.01% on VDD at
partition 3 and 0.85% at the worst top cell, and 0.50% and 0.70% on VSS. The bump file of commit 3bc0d30 is what
``make bumps`` writes from this layout, unchanged.

Sign-off
--------

``signoff run signoff/hds_top.toml -D build=build/r18 -j 14 --record --out build/r18/signoff/hds_top`` at commit
5b34deb ran alone from 01:01 to 01:56::

   OPEN  size         1 of 2 items passed, 53 s
   PASS  bench        17 of 17 items passed, 56 s
   PASS  coverage     3 of 3 items passed, 166 s
   PASS  crossings    13 of 13 items passed, 166 s
   PASS  electrical   25 of 25 items passed, 621 s
   PASS  slack        78 of 78 items passed, 637 s
   PASS  gatesim      24 of 24 items passed, 670 s
   PASS  power        3 of 3 items passed, 802 s
   PASS  mutants      2 of 2 items passed, 942 s
   OPEN  ir           0 of 2 items passed, 1215 s
   PASS  routing      6 of 6 items passed, 1610 s
   PASS  drc          3 of 3 items passed, 2298 s
   PASS  clocks       32 of 32 items passed, 3236 s
   PASS  sdc          40 of 40 items passed, 3241 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hds_top (not signed off): 27 passed; open: size, ir; not applicable: frozen, antenna, rebuilt,
   faults, record

================================== ===================== =====================
Figure                             Run 16 (fac712b)      This run (5b34deb)
================================== ===================== =====================
Setup, func SS (ps)                +8.9                  +16.3
Hold, FF, func (ps)                +14.4                 +14.5
Clock slew at TT, worst (ps)       27.4                  28.9
Port skew, clk at SS (ps)          16.1                  19.1
Power (mW)                         373.2                 373.7
Drop, VDD / VSS at a partition     3.56% / 3.14%         3.55% / 3.12%
Coverage, lines / branches         100% / 99.89%         100% / 99.89%
Mutants, all / control             28 / 19 of 30 / 20    29 / 19 of 30 / 20
Cells (buffers and ties aside)     45,488                45,616
DRC judged, router violations      0, 0                  0, 0
================================== ===================== =====================

The two open checks are those of run 16, each with its row in ``signoff/pending``: the top's cell count, which
grew by 128 cells with the same top RTL when synthesis read the new partition view, and the solver's drop at a
partition ('tool:' rows). The run's survivors: the drop counter's bit 20 in ``u_port1``, and, among the control
mutants, the header SRAM's enable held on outside BIST (``hds_sram_64x256.sv:48``), both survivors of run 16.
The ring count survivor of run 16 (``hds_hdr_stage.sv:65``) was not drawn this time; a simulator run with it in
every partition fails the backpressure run on this RTL.
