hds_top run 14: decap fill, and the top's first whole sign-off run
=================================================================

What ran
--------

``make BUILD=build/r12 NUM_THREADS=8 finish-top`` at commit 2d3dbf1 against the partition of hds_port run 9
(``build/r12/hds_port`` is a copy of ``build/r9/hds_port``), then ``check-floorplan-top``, ``vt-share-final``,
``report-top``, ``picture-top``, the netlist simulations of the top, ``flat-timing`` and ``ir-spread-top`` with
the netlists of this run, and ``signoff run signoff/hds_top.toml -D build=build/r12 -j 12 --record``, started at
10:10 at commit 2d3dbf1.

Cause and fix
-------------

A recording run of run 13 started at 06:40 and had taken 3 h 10 min when it was stopped at 09:55 in its second SDC
audit, with power, the drop and the router's check still to come. From 07:00 it ran one tool at a time: the load
average was 1.0 for hours, with 14 of 15 cores idle. The sign-off command lets its OpenROAD steps run side by side
only while its own estimate of their memory fits 80% of the machine, and it estimates that memory from the size of
the routed database. Run 13's database was 466 MB as the command exports it (577 MB from the flow), so one step
filled the estimate and every other step waited.

Of the 1,770,743 instances in run 13's final DEF, 1,695,666 were fillers of one or two sites: the top's rows run
the length of the strip, and its 64,583 cells fill 12.7% of the core less the macros. The fill list of the top
now begins with the kit's decap cells of 22, 14, 10, 6 and 4 sites, ahead of the fillers. They have supply pins
only, like the fillers, and their M1 shapes lie inside the cell; the router's only M1 shapes at the top are the
landings of its M1 to M2 vias on the cells' own pins, since signals route from M2 up. The fill now takes 359,073
instances (123,675 of them 22-site decaps), the final DEF is 129 MB in place of 242 MB and the database that
sign-off exports is 171 MB in place of 466 MB. The partition's fill is unchanged (its database is 176 MB).

Placement, the trees, the routing and the netlist are those of run 13: ``9_func.def`` and ``10_final.v`` are
identical files in both builds. The extraction differs a little, since the decaps' M1 shapes now lie beside the
wires: the flow's func setup slack moved from +7.7 to +7.6 ps and shift from +46.9 to +44.3 ps.

Reports
-------

::

   func slow: worst slack max 7.6 tns max 0.0 worst slack min 21.6 tns min 0.0
   func fast: worst slack max 163.1 tns max 0.0 worst slack min 8.0 tns min 0.0
   shift slow: worst slack max 44.3 tns max 0.0 worst slack min 21.6 tns min 0.0
   shift fast: worst slack max 307.8 tns max 0.0 worst slack min 8.0 tns min 0.0
   flat_timing: func slow setup 8.0 ps hold 21.6 ps
   flat_timing: func fast setup 157.7 ps hold 8.0 ps
   flat_timing: shift slow setup 45.6 ps hold 21.6 ps
   scan hds_top: 72 of 72 chains traced with 69854 of 69854 scan flops, ..., 0 unknown, 0 misses: PASS
   bist hds_top with word a5 faulty in every 256x128 macro: ..., 0 misses: PASS
   reset hds_top: 28 control outputs checked on 432 cycles from cycle 8 of reset, 0 missed: PASS
   VDD u_port2: worst 0.62% (4.3 mV), mean 0.42% over 1855 sinks: pass
   VDD top cells: worst 0.71% (5.0 mV) at u_cpl_agg.port_line\[1\].u_line.u_pointer.u_macro (133.7700, 165.8880): pass
   VSS u_port3: worst 0.53% (3.7 mV), mean 0.34% over 1855 sinks: pass
   VSS top cells: worst 0.58% (4.1 mV) at u_cpl_agg.port_line\[1\].u_line.u_pointer.u_macro (133.7700, 165.5040): pass
   ir_spread: PASS

Capture and mbist give the figures of func. The chains hold 1,543 to 1,544 scan flops, and the SLVT share is 12.1%
of 64,583 cells. The router left no violation (run 13's routing).

Sign-off
--------

First whole run, ``signoff run signoff/hds_top.toml -D build=build/r12 -j 12 --record`` at commit 2d3dbf1, 10:10
to 11:41 (91 minutes, where the stopped run of run 13 had reached its second audit after 3 h 10 min). From the
start the steps ran side by side: placement took 4 minutes in place of 79, and the four SDC audits ran together.
It ends in ``SIGNOFF FAIL``::

   OPEN  size         1 of 2 items passed, 119 s
           fail cells: 45376 cells (at most 42000), buffers and ties aside; 28000 planned [open: ...]
   PASS  slack        78 of 78 items passed, 1248 s
   PASS  power        3 of 3 items passed, 1744 s
   PASS  lvs          7 of 7 items passed, 1902 s
   OPEN  ir           0 of 2 items passed, 2371 s
           fail drop/VDD: 3.5531 % (at most 1.6), 24.9 mV at u_port1 (539.352, 106.224) [open: tool: ...]
           fail drop/VSS: 3.1781 % (at most 1.6), 22.2 mV at u_port1 (539.352, 105.84) [open: tool: ...]
   PASS  routing      6 of 6 items passed, 3142 s
   ERROR exceptions   0 of 1 items passed, 4907 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see
           .../timing/func/SS/audit.log
   PASS  drc          3 of 3 items passed, 5416 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail hds_port: .../signoff/hds_port/report.json says PASS, but changed since: rtl/top/hds_top.sv
   figures: ... power_mw=370.52 period_ns=1 setup_slack_ns=0.008275 hold_slack_ns=0.007688
   SIGNOFF FAIL hds_top (not signed off): 22 passed; failed: clocks, sdc, constrained, exceptions, levels;
   open: size, ir; not applicable: frozen, antenna, rebuilt, faults, record

Passed: lock, design, bench (17 of 17), structure, coverage (100% of lines, 99.89% of branches), placement,
crossings (12 of 12), equivalence, the RTL check, grid, parasitics, electrical rules (25 of 25), slack (78 of 78),
corners (17 of 17), gate-level simulation (24 of 24), macros (15 of 15), mutants (27 of 30, control 19 of 20),
power, LVS, routing (router violations 0), DRC (0 judged violations on the 434 windows drawn) and goals. The
sign-off timer reads the worst setup slack at +8.3 ps in func, capture and mbist at SS and +149.8 ps in shift at
SS, and the worst hold slack at +7.7 ps at FF. Power on the line-rate workload is 370.5 mW, of which 345.2 mW in
the four partitions and the macros. The drop rows are the known ``tool:`` rows, with run 12's figures to the
digit, and the own check passes (above).

Two failures are not in the layout:

- The func audit ran past the command's 60-minute time-out while the four audits and the DRC windows shared the
  cores, so ``sdc``, ``constrained``, ``exceptions`` and ``clocks`` had no verdict. ``signoff/hds_top.toml`` now
  sets ``patience = 8`` (commit 609ec41).
- ``levels`` wants the partition's whole run on this RTL. The passing run on the layout of hds_port run 9 had
  hashed every RTL file of the project, and commit cafcb58 later changed ``rtl/top/hds_top.sv``. The partition's
  layout is unchanged, so it needs a new whole run, not a new layout.

Second and third whole runs, at commit 609ec41 with ``patience = 8``:

- The second started at 11:42 with ``-j 7``, beside a whole run of the partition and a CI dry run of the checkout.
  At about 11:52 the kernel ran out of memory and killed the sign-off command of the top (``Out of memory: Killed
  process 15056 (python3)``, 7.6 GB resident), after it had passed lock, design, structure, the bench, placement
  and crossings. The command's memory estimate covers only its own steps, so two whole runs and a CI run on one
  machine of 47 GB are too many.
- The third started at 12:13 with ``-j 6`` beside the partition's run. By 13:13 it had passed lock, design,
  structure, the bench (17 of 17), placement, crossings, the RTL check, equivalence, grid, coverage, power,
  parasitics, electrical rules, gate-level simulation, slack (78 of 78), corners, LVS, macros and routing, with
  size and the drop open as in the first run. With six cores its DRC had drawn 63 of 434 windows in 40 minutes
  and two of the four SDC audits had not started, so it could not end within the working day, and it was stopped
  at 13:14 without a verdict.

The partition's whole run at commit 609ec41 on its unchanged layout (``signoff run signoff/hds_port.toml -D
build=build/r12 -j 8``) ended at 13:05 in ``SIGNOFF PASS hds_port: 29 passed`` (runs/hds_port_9.rst), and
``build/r12/signoff/hds_port`` now points at it, so ``levels`` has a current partition run to read.

So the top has no whole run that passed the SDC audits, constrained, exceptions, clocks and levels. The next whole
run should have the machine to itself with ``-j 12``: the first run needed 91 minutes that way, and the func
audit needs more than 60 of them.

Not checked
-----------

The decaps have no Liberty view in the kit, so the power check counts no leakage for them, like the fillers. The
DRC deck ran on 434 of the die's 2,166 windows, as the command draws them.

Rebuilt on a new machine, and a whole run to its verdict
--------------------------------------------------------

The machine was replaced, with every build lost. ``make BUILD=build/r15 NUM_THREADS=8 finish-top`` rebuilt the
top at commit d1b0fd6 against the partition rebuilt in the same folder (runs/hds_port_9.rst). The flow's figures
repeat run 14 to the digit (``report-top``: func SS +7.6 ps, shift SS +44.3 ps, hold +21.6 ps at SS and +8.0 ps at
FF), as do the flat timing, the SLVT share (12.1% of 64,583 cells) and the chains (8 of 1,543 to 1,544), and the
layout picture is the same file. The own checks on this build pass: ``check-floorplan-top``, the scan shift of all
72 chains with 0 unknown bits, BIST clean and with a faulty 256x128 model, the reset check of 28 control outputs,
and ``ir-spread-top`` (VDD 0.62% at a partition and 0.71% at the worst top cell, VSS 0.53% and 0.58%).

``signoff run signoff/hds_top.toml -D build=build/r15 -j 12 --record`` at commit 3796978, with the partition's
whole run of the same commit under ``build/r15/signoff/hds_port``, ran alone on the machine from 16:44 to 18:35
(111 minutes). The four SDC audits ran side by side from 17:04 to 18:32 and ended within ``patience = 8``::

   PASS  bench        17 of 17 items passed, 81 s
   OPEN  size         1 of 2 items passed, 103 s
   PASS  slack        78 of 78 items passed, 1246 s
   PASS  mutants      2 of 2 items passed, 1512 s
   PASS  power        3 of 3 items passed, 1732 s
   OPEN  ir           0 of 2 items passed, 2403 s
   PASS  routing      6 of 6 items passed, 3110 s
   PASS  drc          3 of 3 items passed, 5616 s
   FAIL  clocks       28 of 32 items passed, 6614 s
           fail slew/func/TT: 94.997 ps (at most 60), u_cpl_agg.port_line[2].u_line.u_pointer.shadow[31]$_SDFFE_PP0P_/CLK;
           54 of 12674 pins over
   PASS  exceptions   3 of 3 items passed, 6614 s
   PASS  constrained  33 of 33 items passed, 6615 s
   PASS  sdc          40 of 40 items passed, 6625 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=370.52 period_ns=1 setup_slack_ns=0.008275 hold_slack_ns=0.007688 ...
   SIGNOFF FAIL hds_top (not signed off): 26 passed; failed: clocks; open: size, ir; not applicable: frozen,
   antenna, rebuilt, faults, record

The run passes 26 checks, among them the four SDC audits, constrained, exceptions and ``levels``, which the first
run had not judged, and every check that the first run passed, with the same figures (setup +8.3 ps in func at SS
and +149.8 ps in shift, hold +7.7 ps at FF, power 370.5 mW, coverage 100% of lines and 99.89% of branches). The
recorded figures repeat those of the first run but power (370.515 mW in place of 370.522 mW), and the audits added
their figures to ``runs/signoff.csv``. Mutants are caught 28 of 30 (control 19 of 20) with the bench check of the
first ready cycle (commit fd154e5), which catches the shortened reset pipe. The survivors are a drop counter bit
that only 2^20 drops reach, the pointer SRAM's scan-mode shadow, which no test runs completions through, and the
header SRAM's chip enable held on outside BIST, which only costs idle reads.

``clocks`` fails on slew at the typical corner in every mode: 54 of the 12,674 clock pins see more than 60 ps, up
to 95.0 ps. The first run had not reached this check. All of them are sinks of three leaf buffers that also drive
an SRAM clock pin:

=========================== ========== ======= ====================================================
Leaf buffer                 Cell       Sinks   SRAM clock pins joined after the tree
=========================== ========== ======= ====================================================
``clkbuf_leaf_375``         BUFx8      26      pointer SRAMs of completion lines 2 and 3
``clkbuf_leaf_140``         BUFx4      16      upper completion staging SRAM
``clkbuf_leaf_136``         BUFx4      16      lower completion staging SRAM
=========================== ========== ======= ====================================================

``flow/top_cts.tcl`` takes the SRAM clock pins off before the tree is built and joins each to the nearest ungated
register leaf afterwards, and the tree builder's sink slew target does not see those pins. An OpenROAD session on
the final DEF and SPEF with the typical libraries reads 94.9 ps at the worst pin, as the sign-off timer does, and
64.6 ps with a BUFx16f in place of each of the three buffers, so a stronger leaf alone does not meet the limit. The
fix is a leaf of its own for each SRAM clock pin, driven from the leaf's parent at the same depth, and it needs
the top redone from the clock tree and a new whole run. Neither is done yet, so the miss stands in
``signoff/pending`` with its figure.
