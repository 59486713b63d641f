hds_top run 15: a clock leaf of its own for each SRAM
=====================================================

What ran
--------

``make BUILD=build/r16 NUM_THREADS=8 finish-top`` with the clock tree change of commit 5576fd7, against the partition
of hds_port run 9 as rebuilt in ``build/r15`` (copied into ``build/r16``), then ``report-top``,
``check-floorplan-top``, ``vt-share-final``, ``picture-top``, ``flat-timing`` and the netlist simulations of the
top, and ``signoff run signoff/hds_top.toml -D build=build/r16 -j 10 --only slack,electrical,clocks,routing``.

Cause and fix
-------------

The whole sign-off run of run 14 failed ``clocks``: at the typical corner 54 of 12,674 clock pins were over the
60 ps slew limit, up to 95.0 ps (runs/hds_top_14.rst). The flow takes the six SRAM clock pins of the completion
aggregator off before the tree is built, so that the tree builder does not give them a tree of their own, and
then joined each to the nearest register leaf. Three leaves took these pins and their 25 fF each, past what the
tree builder had sized them for.

``flow/top_cts.tcl`` now gives each SRAM a BUFx4 leaf of its own, placed 3 um outside its clock pin and driven by
the register leaf's parent, so the SRAM keeps the registers' depth in the tree. The register leaves keep their
sinks and sizes.

Reports
-------

An OpenROAD session on the final DEF and SPEF with the typical libraries reads every register clock pin. On run 14
it gives the sign-off timer's figures (54 pins over, worst 94.9 ps at the pointer shadow of completion line 2)::

   run 14: clock pins 12674 over 60 ps: 54 worst 94.893822 at u_cpl_agg.port_line[2].u_line.u_pointer.shadow[31]$_SDFFE_PP0P_/CLK
   run 15: clock pins 12674 over 60 ps: 0 worst 29.022217 at u_cpl_agg.skid_data_high[102]$_DFFE_PP_/CLK

The SRAM clock pins themselves read 52.4 to 60.3 ps, where they read 53.0 to 81.7 ps on run 14.

::

   func slow: worst slack max 10.0 tns max 0.0 worst slack min 14.2 tns min 0.0
   func fast: worst slack max 162.4 tns max 0.0 worst slack min 6.0 tns min 0.0
   shift slow: worst slack max 37.0 tns max 0.0 worst slack min 14.2 tns min 0.0
   shift fast: worst slack max 302.6 tns max 0.0 worst slack min 6.0 tns min 0.0

================================ ============= =============
Figure                           Run 14        This run
================================ ============= =============
Setup, func SS (ps)              +7.6          +10.0
Setup, shift SS (ps)             +44.3         +37.0
Hold, SS / FF (ps)               +21.6 / +8.0  +14.2 / +6.0
Clock pins over 60 ps at TT      54            0
Worst register clock slew, TT    94.9 ps       29.0 ps
Router violations                0             0
Design area (um2)                153,204       153,240
================================ ============= =============

Capture and mbist give the figures of func.

The flat timing across both levels (``make flat-timing``) gives func SS setup +10.8 ps, shift SS +36.3 ps and hold
+6.0 ps at FF, with capture and mbist equal to func. The top's netlist has 65,439 cells (64,583 in run 14), since
the repairs after the tree took a different course, and its SLVT share is 16.5% (12.1%). The own checks pass on
this build: ``check-floorplan-top`` (8 chains of 1,543 to 1,544 flops), the scan shift of all 72 chains with 0
unknown bits, BIST clean and with a faulty 256x128 model, and the reset check of 28 control outputs.

Sign-off
--------

``signoff run signoff/hds_top.toml -D build=build/r16 -j 10 --only slack,electrical,clocks,routing`` passed
slack (78 of 78), electrical rules (25 of 25) and routing (6 of 6)::

   PASS  electrical   25 of 25 items passed, 594 s
   PASS  slack        78 of 78 items passed, 597 s
   PASS  routing      6 of 6 items passed, 979 s

Its clocks check waits for the four SDC audits, which took 88 minutes on run 14, so it had no verdict when this
record was written. The sign-off timer's own reports at the typical corner (``timing/MODE/TT/sta.tsv`` of that
run) list the slew at every register clock pin. Read with the SRAM and partition clock pins left out, as the check
counts them, they give 0 of 12,674 pins over 60 ps in every mode, the worst at 28.2 ps, where the same reading of
run 14's whole run gives the check's 54 pins and 95.0 ps. The clock pin of the lower completion staging SRAM reads
60.6 ps there, which the check does not judge.

Whole sign-off runs
-------------------

``signoff run signoff/hds_port.toml -D build=build/r16 -j 10`` at commit c7cf6f5 gave the partition its own run
in this build folder (19:44 to 20:30), so that the top's ``levels`` check could find it: ``SIGNOFF PASS hds_port``,
29 passed, with the figures of its run at commit 3796978 (setup +11.1 ps in shift at SS, hold +8.4 ps at FF, power
78.57 mW, record 16 of 16).

``signoff run signoff/hds_top.toml -D build=build/r16 -j 12 --record`` at commit 84156ef, which adds the bench's
scan-mode completion sequence, ran alone from 20:31 to 22:14 (103 minutes)::

   PASS  bench        17 of 17 items passed, 68 s
   OPEN  size         1 of 2 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 232 s
   PASS  power        3 of 3 items passed, 998 s
   PASS  electrical   25 of 25 items passed, 1025 s
   PASS  slack        78 of 78 items passed, 1042 s
   PASS  mutants      2 of 2 items passed, 1073 s
   PASS  lvs          7 of 7 items passed, 1393 s
   OPEN  ir           0 of 2 items passed, 1598 s
   PASS  routing      6 of 6 items passed, 1906 s
   PASS  drc          3 of 3 items passed, 4212 s
   FAIL  clocks       32 of 33 items passed, 5749 s
           fail pending/slew/*: nothing fails under the pending row hds_top:clocks:slew/*: remove the row
   PASS  sdc          40 of 40 items passed, 5777 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=370.63 period_ns=1 setup_slack_ns=0.011112 hold_slack_ns=0.005933 ...
   SIGNOFF FAIL hds_top (not signed off): 26 passed; failed: clocks; open: size, ir

Every slew item of ``clocks`` passes (``slew/func/TT: 28.216 ps (at most 60)``, 0 of 12,674 pins over, in all four
modes), as do the port skews (16.5 ps at most for ``clk`` at SS). The check fails only on the pending row of run
14's miss, under which nothing fails now, so commit 88ed805 removes the row and records the run's figures in
``runs/signoff.csv``. The other checks give:

================================== ===================== =====================
Figure                             Run 14 (3796978)      Run 15 (84156ef)
================================== ===================== =====================
Setup, func SS / shift SS (ps)     +8.3 / +149.8         +11.1 / +140.9
Hold, FF (ps)                      +7.7                  +5.9
Clock slew at TT, worst (ps)       95.0, 54 pins over    28.2, none over
Port skew, clk at SS (ps)          14.2                  16.5
Power (mW)                         370.5                 370.6
Drop, VDD / VSS at partition 1     3.55% / 3.18%         3.55% / 3.18%
Coverage, lines / branches         100% / 99.89%         100% / 99.89%
Mutants, all / control             28 / 19 of 30 / 20    29 / 19 of 30 / 20
DRC judged, router violations      0, 0                  0, 0
================================== ===================== =====================

The solver's drop is unchanged to the digit, and its worst top cell reads 1.32% on VDD and 1.08% on VSS
(``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, the partitions left out). ``ir-spread-top`` on this build
reads 0.62% at a partition and 0.71% at the worst top cell on VDD, and 0.53% and 0.58% on VSS. The mutant of the
pointer SRAM's scan-mode shadow is now caught by the scan-mode completion sequence of ``reset_core``. The
partition's bench, coverage and mutant checks on that bench (``--only lock,design,bench,coverage,mutants``) pass
with 28 of 30 mutants caught, as before.

With the row gone, the same command at commit 88ed805 ran alone from 22:15 to 00:09 (114 minutes) and reached
the top's first verdict without a failure::

   PASS  slack        78 of 78 items passed, 1336 s
   PASS  mutants      2 of 2 items passed, 1684 s
   OPEN  ir           0 of 2 items passed, 2349 s
   PASS  drc          3 of 3 items passed, 5648 s
   PASS  clocks       32 of 32 items passed, 6864 s
   PASS  sdc          40 of 40 items passed, 6880 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hds_top (not signed off): 27 passed; open: size, ir; not applicable: frozen, antenna, rebuilt,
   faults, record

Every figure repeats the run at 84156ef, and ``runs/signoff.csv`` is unchanged by it. The two open checks are the
cell count (45,376 against at most 42,000) and the solver's drop at the partitions, both with their rows in
``signoff/pending``.

Not checked
-----------

The DRC deck ran on 434 of the die's 2,166 windows, the ones that the command draws. The clock pin of the lower
completion staging SRAM reads 60.6 ps at the typical corner in the sign-off timer's reports, which the check does
not judge.
