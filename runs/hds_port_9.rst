hds_port run 9: the frozen RTL rebuilt and signed off
=====================================================

What ran
--------

``make BUILD=build/r9 NUM_THREADS=8 finish-port views-port`` on a new machine, from the frozen RTL of commit
2246273 (commit 3f21837), then the whole sign-off command, ``make BUILD=build/r9 NUM_THREADS=4 signoff-port``,
which took 100 minutes beside the top's layout runs. The bench and mutants ran with the bench of that commit.

Reports
-------

::

   PASS  equiv        6 of 6 items passed, 214 s
   PASS  slack        72 of 72 items passed, 3093 s
   PASS  power        3 of 3 items passed, 3228 s
   PASS  ir           2 of 2 items passed, 3715 s
   PASS  gatesim      24 of 24 items passed, 5575 s
   PASS  drc          3 of 3 items passed, 5730 s
   PASS  clocks       20 of 20 items passed, 5821 s
   OPEN  mutants      1 of 2 items passed, 5999 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN hds_port (not signed off): 27 passed; open: mutants, record

The frozen RTL passes every check that the RTL of run 8 passed, equivalence included, now that the scan shadow
registers load through an enable. The two open items are the mutant bar (24 of 30, bar 26) and the record file,
both listed in ``signoff/pending`` at this run. The enables add about 2,700 cells, so the floorplan, which sizes
the die from the cell area, gives a die 3.2 um wider than in run 8.

================================ ============= =============
Figure                           Run 8         This run
================================ ============= =============
Die (um)                         227.9 x 150.7 231.1 x 150.7
Placed cells / synthesized       68,605/59,183 70,756/61,884
Registers                        14,383        14,376
Setup, func SS (ps)              +64.5         +51.5
Setup, shift SS (ps)             +18.4         +11.1
Hold, worst (FF) (ps)            +9.7          +8.4
Clock latency SS (ps), skew      228.6, 24.6   214.5, 20.8
Power, line-rate workload (mW)   76.9          78.6
Static drop                      0.42%         0.29%
DRC, router violations           0, 0          0, 0
SLVT share of cells              2.2%          5.4%
Chains                           16 x 898-899  16 x 898-899
================================ ============= =============

The chain report (``scripts/chain_report.py --chains 16`` on the final DEF) gives 14,376 of 14,376 scan flops
in 16 chains of 898 to 899 (spread 0.11%), each ending in its lockup latch. The netlist simulations on the final
netlist pass: scan shift and capture of all 16 chains with 0 unknown bits, BIST clean and with a faulty 256x128
model (first failing address a5 in each such macro), and the four-state reset check of 17 control outputs.

Not checked
-----------

The partition layout was built a second time during this sign-off run, because the layout stamps then still
included the top's scripts (fixed in commit e71a713). Whether the rebuild gave the same files was not compared,
so the checks of this run did not all read one build. The recording run repeats them on one build.

Recording run
-------------

With the bench of commits 776f260 and d64dc30 (mutant checks, and scan controls and TAP scans driven in the low
phase of their clocks), ``signoff run signoff/hds_port.toml -D build=build/r9 -j 6 --record`` on the same
build wrote ``runs/signoff.csv`` and took 90 minutes::

   PASS  bench        15 of 15 items passed, 242 s
   PASS  slack        72 of 72 items passed, 2247 s
   PASS  ir           2 of 2 items passed, 4000 s
   PASS  gatesim      24 of 24 items passed, 4071 s
   PASS  drc          3 of 3 items passed, 4548 s
   PASS  mutants      2 of 2 items passed, 4681 s
   PASS  clocks       20 of 20 items passed, 5405 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hds_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutants were caught 28 of 30 (control 20 of 20). The two survivors cannot be reached from the top's pins: the
BIST start pin's reset (the scheduler's start register is in reset whenever the partition is), and a reset-time
write of a record flag that shows only with a reset of one or two cycles, below the 32-cycle minimum. The bench
and coverage checks of this run read the bench of 776f260, which commit d64dc30 changed only in when it drives
the scan controls and starts TAP scans. The gate-level runs and mutants read d64dc30.

A second recording run on the same build, ``signoff run signoff/hds_port.toml -D build=build/r9 -j 4 --record``
at commit 04ff300, read the bench of d64dc30 in every check and took 105 minutes beside a top layout run. It
passed the same 28 checks with the same figures (``runs/signoff.csv`` unchanged), coverage 99.67% of lines and
99.83% of branches, and mutants 28 of 30 with the same two survivors::

   PASS  bench        15 of 15 items passed, 1857 s
   PASS  coverage     3 of 3 items passed, 2795 s
   PASS  gatesim      24 of 24 items passed, 4981 s
   PASS  mutants      2 of 2 items passed, 6102 s
   SIGNOFF PASS hds_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A whole run at commit 609ec41, ``signoff run signoff/hds_port.toml -D build=build/r12 -j 8`` (``build/r12/hds_port``
is a copy of ``build/r9/hds_port``), was made because the top's ``levels`` check had found the run above older
than commit cafcb58, which changed ``rtl/top/hds_top.sv``, one of the files that the partition's run hashes. It ran
from 11:42 to 13:05 beside the top's sign-off runs and passed 29 checks, with the figures of
``runs/signoff.csv`` within 2% (``record``, 16 of 16). The bench of this commit covers 100% of lines and of
branches, and mutants are caught 28 of 30 (control 20 of 20), with the same two survivors::

   PASS  bench        15 of 15 items passed, 159 s
   PASS  coverage     3 of 3 items passed, 201 s
   PASS  gatesim      24 of 24 items passed, 2830 s
   PASS  mutants      2 of 2 items passed, 3190 s
   PASS  sdc          38 of 38 items passed, 4321 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=78.572 period_ns=1 setup_slack_ns=0.01112 hold_slack_ns=0.008385 ...
   SIGNOFF PASS hds_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Rebuilt on a new machine
------------------------

The machine was replaced, with every build lost, so ``make BUILD=build/r15 NUM_THREADS=8 finish-port views-port``
rebuilt the partition from commit d1b0fd6. Synthesis gave 61,884 cells as before, and the final netlist has
70,756 cells with an SLVT share of 5.4%, as in run 9. The own checks on this build pass: ``check-floorplan``
(utilization 43.4% of the core less the macros, 16 chains of 898 to 899 flops), the scan shift and capture of all
16 chains with 0 unknown bits, BIST clean and with a faulty 256x128 model, and the reset check of 17 control
outputs.

Two whole runs followed on this build:

- ``signoff run signoff/hds_port.toml -j 8 --record`` at commit d1b0fd6, with ``build`` set to the build folder's
  absolute path outside the checkout, from 14:17 to 15:42, ended in ``SIGNOFF PASS hds_port: 28 passed``. Every
  recorded figure repeated but power (78.5718 mW in place of 78.5736 mW), which commit 3796978 recorded. The top's
  ``levels`` check could not use this run (``no run of its own has judged this GDS``): with a build folder outside
  the checkout, the command lists the GDS and DEF of the build among neither its inputs nor their digests. A run
  given ``-D build=build/r15``, a path inside the checkout through the ``build`` link, lists both.
- ``signoff run signoff/hds_port.toml -D build=build/r15 -j 10`` at commit 3796978, with the bench check of the
  first ready cycle after reset (commit fd154e5), from 15:45 to 16:42::

     PASS  bench        15 of 15 items passed, 99 s
     PASS  coverage     3 of 3 items passed, 104 s
     PASS  slack        72 of 72 items passed, 1937 s
     PASS  gatesim      24 of 24 items passed, 2051 s
     PASS  mutants      2 of 2 items passed, 2356 s
     PASS  ir           2 of 2 items passed, 2446 s
     PASS  sdc          38 of 38 items passed, 3368 s
     PASS  record       16 of 16 items passed, 0 s
     figures: ... power_mw=78.572 period_ns=1 setup_slack_ns=0.01112 hold_slack_ns=0.008385 ...
     SIGNOFF PASS hds_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Setup slack is +51.5 ps at SS in func, capture and mbist and +11.1 ps in shift, hold slack +8.4 ps at FF and
  +24.8 ps at SS, the drop 0.29% and power 78.57 mW. Coverage is 100% of lines and branches, and mutants are
  caught 28 of 30 (control 20 of 20), with the same two survivors as before.
- ``signoff run signoff/hds_port.toml -D build=build/r16 -j 10`` at commit c7cf6f5, in the build folder of hds_top
  run 15 (a copy of ``build/r15/hds_port``), from 19:46 to 20:30, so that the top's whole run in that folder has a
  partition run to compare::

     PASS  mutants      2 of 2 items passed, 1967 s
     PASS  record       16 of 16 items passed, 0 s
     figures: ... power_mw=78.572 period_ns=1 setup_slack_ns=0.01112 hold_slack_ns=0.008385 ...
     SIGNOFF PASS hds_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Every figure repeats the run before. With the scan-mode completion sequence of commit 84156ef in the bench,
  ``--only lock,design,bench,coverage,mutants`` passes the same checks with the same mutant figures (28 of 30,
  control 20 of 20), and ``--only gatesim`` at commit c216448 passes 24 of 24 on the synthesized and final
  netlists.
