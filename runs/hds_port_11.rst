hds_port run 11: record ring order and choice
=============================================

What ran
--------

``make BUILD=build/r18 NUM_THREADS=8 finish-top`` at commit c16b381 (the RTL of commits c03b4d9 and c16b381), which
laid out the partition (``finish-port``, views) before the top, then the own checks on the final netlists and
``signoff run signoff/hds_port.toml -D build=build/r18 -j 12 --record`` at commit 515d834 (00:19 to 00:45).

Cause and fix
-------------

Back-to-back 64-byte packets on one queue at ``hdr_len`` 1, 3 or 5 from odd ring offsets ran at 0.73 to 0.99 beats
per cycle on the RTL of run 10 (review row R-24). A waiting record line took its bank ahead of the W reads in
every cycle and went to the emptier ring whose bank no line write took. At small header lengths the header
stream writes one header bank in every packet for many cycles, so the record lines went to the other ring, one
42-line header ring filled while the other had room, and record lines went to the payload pair, where each took a
bank from a W read. W then trailed AW, the tracker filled (650 of the first 2,000 cycles on port 2 from offset
11), the input was held and the bursts per packet rose.

- Commit c03b4d9: a pair's record lines alternate between its two rings (each pair notes the ring of its last
  line), and in the cycle after it is formed a record line comes after the W reads and takes only the preferred
  ring of its pair, while both header rings have room. Later it is urgent, as before. The stress run then fell
  from 1.0000 to 0.9969: an urgent line took the preferred ring's bank while the W read wanted it and the other
  bank was free, and the W channel lost 22 cycles in the first 2,940 (15 before).
- Commit c16b381: an urgent line in an open pair leaves the W reads their banks where another free bank with
  room is left, and may go to the other pair for one while both pairs are open. Pairs that are not open keep
  strict alternation. Stress is 1.0000 again.

Variants measured on the way, with the simulator and ``scripts/record_probe.py``: the emptier-ring choice with
the patient cycle (0.9986 at ``hdr_len`` 7 from offset 11, 102 record lines in the payload pair), the wanted-bank
rule in every pair state (the 84 header record lines full and up to 156 record lines in the payload pair at
``hdr_len`` 3 to 7; with exact emptier counts in place of the alternation, 0.9786 at ``hdr_len`` 7) and the rule
inside one pair only (stress 0.9984).

On the RTL of run 10 the bench's slow run, whose second phase is the reported case (queue 7 of port 0 at ring
offset 11, ``hdr_len`` 1) beside ``hdr_len`` 3, 7 and 5 from offsets 15, 11 and 31, fails on ports 0 and 1 (0.8877
and 0.9424 beats per cycle). On this RTL the whole bench passes. ``make record-table`` gives 1.0000 at every
``hdr_len`` of the plan's table and at 3, 5 and 7 from ring offsets 0 to 31 (plan, Flush time and record regions),
with at most 83 of the 84 header record lines in use and none in the payload pair at ``hdr_len`` 1 to 7.

The partition lost its setup margin at the slow corner, from +87.1 to +35.3 ps in func: the W read's wanted banks
now steer the urgent record line, so the staging SRAMs' address and enable pins wait on the burst queue entry that
W reads. The worst paths run from the burst queue's entries to the payload macros' enable and address pins.

Reports
-------

::

   PASS  bench        15 of 15 items passed, 64 s
   PASS  coverage     3 of 3 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  electrical   25 of 25 items passed, 630 s
   PASS  slack        72 of 72 items passed, 637 s
   PASS  power        3 of 3 items passed, 944 s
   PASS  gatesim      24 of 24 items passed, 1014 s
   PASS  mutants      2 of 2 items passed, 1051 s
   PASS  drc          3 of 3 items passed, 1054 s
   PASS  ir           2 of 2 items passed, 1107 s
   PASS  clocks       20 of 20 items passed, 1553 s
   PASS  sdc          38 of 38 items passed, 1555 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hds_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== ================ ================
Figure                              Run 10           This run
=================================== ================ ================
Die (um)                            235.76 x 150.66  235.98 x 150.66
Synthesized cells                   63,482           63,696
Setup at SS, func / shift (ps)      +87.1 / +10.2    +35.3 / +10.0
Setup at SS, capture (ps)           +87.1            +37.1
Hold at FF / SS (ps)                +9.2 / +29.4     +8.9 / +24.6
Power (mW)                          79.13            79.23
Static drop                         0.32%            0.28%
Coverage, lines / branches          100% / 100%      100% / 100%
Mutants, all / control              28 / 20          27 / 20
SLVT share                          2.1%             2.8%
=================================== ================ ================

The core less the macros is 43.1% used (``make check-floorplan``), and the 16 chains hold 923 to 924 flops. DRC
and the router report 0 violations.

Mutants
-------

The run's three survivors: ``mbist_start_pin``'s reset (``hds_port.sv:94``) and a constant of ``memwr_v2`` in
``u_wr_master.delay_valid``, both survivors of run 10, and bit 4 of the payload ring count stuck at 1 on the
adder's input (``hds_pay_stage.sv:62``). A simulator run with that change in the even payload ring of every
partition passed the whole bench: the ports took 469 to 495 packets in the backpressure run's record capacity
phase, against 717 to 729. Commit 7f24939 makes the phase check that each port takes at least 604 packets (the
rings at the hold thresholds with their lines alternating), and the phase then fails on all four ports. This run
was made before that commit. The mutant check of ``make bench-port`` in a CI dry run at commit db0c68a (clean clone,
empty HOME) caught 28 of 30, with survivors 9 and 15 only.
