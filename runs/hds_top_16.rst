hds_top run 16: the top of hds_port run 10, with the configuration slices at their pins
========================================================================================

What ran
--------

``make BUILD=build/r17 NUM_THREADS=8 finish-top`` on a new machine, against hds_port run 10 in the same build
folder, then ``report-top``, ``flat-timing``, the own checks on the final netlists, the hand-off targets
(``views-top``, ``sdc-port``, ``sdc-top``, ``chain-report``) and the whole sign-off run. The RTL of the top
changes with commit 2e39657 (BIST results cleared after the TAP has seen done low), and the partition grows by
4.64 um, so the strip is 20.2 um longer than run 15.

Cause and fix
-------------

Four layouts were made in this build folder, the partition left as it was.

- Run 16a, the flow of run 15: func setup at SS -17.8 ps in the flow and -23.8 ps flat, every failing endpoint
  in ``u_cfg_out_slice.out_data``. Both configuration slices had followed the router east under partition 0 (the
  output slice at x = 284 to 353 um), so ``cfg_out_tready``, with its 550 ps outside budget, crossed 340 um before
  it fanned out to the enables of all 65 data flops, whose clock arrived 85 ps ahead of the mean that the budget
  counts from. The place stage now holds the flops of both slices in a block beside the mean of their pins
  during global placement and releases them for legalization (commit 77aba7c). The slices then lie at x = 3 to
  31 um.
- Run 16b, slices at the pins: func setup at SS +9.5 ps in the flow and +8.6 ps flat, but shift hold at FF
  -0.7 ps flat from ``cfg_in_tdata[37]`` into the input slice, whose clock now arrives 70 ps after the mean. The
  routed repair rounds, which had repaired hold to a margin of 0, keep 5 ps (commit 52318ab).
- Run 16c, 5 ps of hold in hand: +4.0 ps in the flow and +3.1 ps flat, but its whole sign-off run failed ``slack``
  on the same path::

     fail hold/shift/FF: -0.00165 ns (at least 0), cfg_in_tdata[37] to u_cfg_in_slice.spare_data[37]$_DFFE_PP_/D; 2 of 27150 endpoints miss, by 0.002519 ns in all

  The sign-off timer takes the input budget from a reference register of its own and reads that path 5.7 ps
  below the flow. The run was stopped after ``routing``.
- This run keeps 12 ps of hold in the routed rounds (commit fac712b).

Reports
-------

::

   func slow: worst slack max 8.1 tns max 0.0 worst slack min 33.9 tns min 0.0
   func fast: worst slack max 191.8 tns max 0.0 worst slack min 14.5 tns min 0.0
   shift slow: worst slack max 17.9 tns max 0.0 worst slack min 33.9 tns min 0.0
   shift fast: worst slack max 312.2 tns max 0.0 worst slack min 12.0 tns min 0.0
   flat_timing: func slow setup 7.6 ps hold 29.7 ps
   flat_timing: func fast setup 192.8 ps hold 9.6 ps
   flat_timing: shift slow setup 20.5 ps hold 29.7 ps
   flat_timing: shift fast setup 318.0 ps hold 9.6 ps

============================== ========= ========= ========= ========= =========
Figure                         Run 15    Run 16a   Run 16b   Run 16c   This run
============================== ========= ========= ========= ========= =========
Setup, func SS, flow (ps)      +10.0     -17.8     +9.5      +8.0      +8.1
Setup, func SS, flat (ps)      +10.8     -23.8     +8.6      +7.3      +7.6
Setup, shift SS, flat (ps)     +36.3     +25.5     +26.7     +26.6     +20.5
Hold, FF, flat (ps)            +6.0      +6.3      -0.7      +3.1      +9.6
Strip (um)                     1137.5    1157.7    1157.7    1157.7    1157.7
============================== ========= ========= ========= ========= =========

Capture and mbist give the figures of func. The strip is 1157.7 x 189.5 um (6.1:1), with the partitions' clock
pins within 9.1 ps of the mean arrival at the top's registers (609.1 ps) behind one BUFx4 each. Detailed routing
ends with 0 violations, and the design area is 156,544 um2. The own checks pass: ``check-floorplan-top`` (8 chains
of 1,544 flops), the scan shift of all 72 chains with 0 unknown bits, BIST clean and with a faulty 256x128 model,
the reset check of 28 control outputs and the chain report (71,440 of 71,440 scan flops in 72 chains).
``make handoff`` then collected the GDS, LEF, slow and fast Liberty, netlist, SPEF and four SDCs of both levels,
the chain report and the eight netlist simulation logs into ``build/r17/handoff`` with their digests. The SLVT
share is 19.0% of 72,600 cells.

Sign-off
--------

``signoff run signoff/hds_top.toml -D build=build/r17 -j 14 --only slack,electrical`` passed slack (78 of 78) and
electrical rules (25 of 25) before the whole run: setup +8.9 ps at SS in func, capture and mbist, and hold +14.4 ps
at FF in func. Its shift figures rest on the partition's func view.

``signoff run signoff/hds_top.toml -D build=build/r17 -j 14 --record`` at commit fac712b ran alone from 20:31 to
21:28::

   PASS  bench        17 of 17 items passed, 52 s
   OPEN  size         1 of 2 items passed, 52 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  crossings    13 of 13 items passed, 156 s
   PASS  gatesim      24 of 24 items passed, 602 s
   PASS  electrical   25 of 25 items passed, 613 s
   PASS  slack        78 of 78 items passed, 620 s
   PASS  power        3 of 3 items passed, 688 s
   PASS  mutants      2 of 2 items passed, 827 s
   OPEN  ir           0 of 2 items passed, 1090 s
   PASS  routing      6 of 6 items passed, 1555 s
   PASS  drc          3 of 3 items passed, 2072 s
   PASS  clocks       32 of 32 items passed, 3249 s
   PASS  sdc          40 of 40 items passed, 3250 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       figures written to runs/signoff.csv, not compared
   SIGNOFF OPEN hds_top (not signed off): 27 passed; open: size, ir; not applicable: frozen, antenna, rebuilt,
   faults, record

================================== ===================== =====================
Figure                             Run 15 (88ed805)      This run (fac712b)
================================== ===================== =====================
Setup, func SS (ps)                +11.1                 +8.9
Hold, FF, func (ps)                +5.9 (all modes)      +14.4
Clock slew at TT, worst (ps)       28.2                  27.4
Port skew, clk at SS (ps)          16.5                  16.1
Power (mW)                         370.6                 373.2
Drop, VDD / VSS at a partition     3.55% / 3.18%         3.56% / 3.14%
Coverage, lines / branches         100% / 99.89%         100% / 99.89%
Mutants, all / control             29 / 19 of 30 / 20    28 / 19 of 30 / 20
Cells (buffers and ties aside)     45,376                45,488
DRC judged, router violations      0, 0                  0, 0
================================== ===================== =====================

The whole run read the bump file of run 15, whose last VSS column lies 48 um from the longer strip's east end.
Commit 3bc0d30 regenerates the file from this layout (one more VSS column at x = 1154.16 um), and
``--only ir`` on it reads the same solver figures (VDD 3.5586% and VSS 3.14% at partition 3). With the partitions
left out, the solver's worst top cell reads 1.36% on VDD and 1.02% on VSS. ``make ir-spread-top`` with that file
reads 1.00% on VDD at partition 3 and 0.82% at the worst top cell, and 0.50% and 0.69% on VSS.

The run's mutants had three survivors: the drop counter's bit 20, the header SRAM's enable held on outside BIST
(control), and, new with this RTL, the header stage's ring count in ``u_port3`` (the odd ring's update reads the
even ring's count). Commit a97ecc4 adds a phase to the backpressure run that fills the record rings under a
completion stall. It fails a hand-made fault in which the even ring's count is never updated, but
``--only lock,design,bench,coverage,mutants`` at that commit still finds the same three survivors (28 of 30, control
19 of 20, coverage 100% of lines and 99.89% of branches), because the rings fill evenly and the odd count stays
near its true value. The partition's mutants on that bench are 28 of 30 and 20 of 20, as before.

Not checked
-----------

The sign-off timer's shift figure at the top rests on the partition's func view and is not given as a shift
figure; flat timing gives shift. The DRC deck ran on 441 of the die's 2,204 windows. The own
drop check and the bump file were not part of the whole run.
