hds_top run 18: the top of hds_port run 12
==========================================

What ran
--------

``make BUILD=build/r19 NUM_THREADS=8 finish-top`` against hds_port run 12 in the same build folder, once the
partition's views were written, with the flow of run 17 (commit a3775d1); then
``make BUILD=build/r19 NUM_THREADS=4 flat-timing``, the own checks on the final netlists and the whole sign-off run.
The top's RTL is that of run 17; the partition's RTL changes with commit 2bb39db (record line deadline and payload
read-back order, review row R-25), and the partition is 0.22 um wider. No ECO script or metal patch of
``build/r18`` is left that this layout does not run: the routed rounds are a stage of the flow.

Reports
-------

::

   flat_timing: func slow setup 2.0 ps hold 30.3 ps
   flat_timing: func fast setup 173.1 ps hold 9.4 ps
   flat_timing: shift slow setup 62.3 ps hold 30.3 ps
   flat_timing: shift fast setup 319.2 ps hold 9.4 ps
   flat_timing: capture slow setup 2.0 ps hold 30.3 ps
   flat_timing: mbist slow setup 2.0 ps hold 30.3 ps

The flat func setup path is that of run 17, ``cfg_in`` into ``u_cfg_in_slice.out_data[19]``; the flow read it at
+12.5 ps. The strip is 1158.08 x 189.54 um (6.1:1), and detailed routing ends with 0 violations. The own checks
on the final netlists pass: ``check-floorplan-top`` (8 chains of 1,544 flops), the scan shift of all 72 chains with
0 unknown bits, BIST clean and with a faulty 256x128 model at both levels, the reset check of 17 and 28 control
outputs and the chain report (71,440 of 71,440 scan flops in 72 chains). The SLVT share is 19.2% of 71,080 cells
(``make vt-share-final``). ``make ir-spread-top`` reads 1.02% on VDD at partition 3 and 0.82% at the worst top cell,
and 0.50% and 0.58% on VSS. ``make bumps`` writes the committed bump file unchanged from this layout.

Sign-off
--------

``signoff run signoff/hds_top.toml -D build=build/r19 -j 14 --record --out build/r19/signoff/hds_top`` (signoff
1.6d) at commit a211b71 ran alone from 05:04 to 05:59::

   PASS  bench        17 of 17 items passed, 45 s
   OPEN  size         1 of 2 items passed, 58 s
   PASS  coverage     3 of 3 items passed, 120 s
   PASS  electrical   25 of 25 items passed, 465 s
   PASS  slack        78 of 78 items passed, 485 s
   PASS  crossings    13 of 13 items passed, 498 s
   PASS  gatesim      24 of 24 items passed, 525 s
   PASS  power        3 of 3 items passed, 715 s
   PASS  mutants      2 of 2 items passed, 744 s
   OPEN  ir           0 of 2 items passed, 1057 s
   PASS  routing      6 of 6 items passed, 1508 s
   PASS  drc          3 of 3 items passed, 1929 s
   PASS  clocks       32 of 32 items passed, 2780 s
   PASS  sdc          40 of 40 items passed, 2786 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hds_top (not signed off): 27 passed; open: size, ir; not applicable: frozen, antenna, rebuilt,
   faults, record

================================== ===================== =====================
Figure                             Run 17 (5b34deb)      This run (a211b71)
================================== ===================== =====================
Setup, func SS (ps)                +16.3                 +14.8
Setup, shift SS (ps)                                     +109.3
Hold, FF, func (ps)                +14.5                 +14.3
Clock slew at TT, worst (ps)       28.9                  29.0
Port skew, clk at SS (ps)          19.1                  17.4
Power (mW)                         373.7                 373.8
Drop, VDD / VSS at a partition     3.55% / 3.12%         3.53% / 3.10%
Coverage, lines / branches         100% / 99.89%         100% / 99.89%
Mutants, all / control             29 / 19 of 30 / 20    29 / 19 of 30 / 20
Cells (buffers and ties aside)     45,616                45,586
DRC judged, router violations      0, 0                  0, 0
================================== ===================== =====================

The two open checks are those of run 17, each with its row in ``signoff/pending``, whose figures are now this
run's: the top's cell count, and the solver's drop at a partition ('tool:' rows). Version 1.6d of the sign-off
command was tried on them again and reads the drop as before. The run's survivors are those of run 17: the drop
counter's bit 20 in ``u_port1``, and, among the control mutants, the header SRAM's enable held on outside BIST
(``hds_sram_64x256.sv:48``).
