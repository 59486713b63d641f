hds_port run 12: record line deadline and payload read-back order
=================================================================

What ran
--------

``make BUILD=build/r19 NUM_THREADS=8 finish-port abstract-port`` with the RTL of commit 2bb39db (the flow of
commit a3775d1, unchanged), then the own checks on the final netlists and
``signoff run signoff/hds_port.toml -D build=build/r19 -j 12 --record`` at commit 05c514b (04:40 to 05:03), whose
bench holds the slow run's new ``FLUSH_TIME`` 72 and 128 phases (commit 1083380).

Cause and fix
-------------

Back-to-back 64-byte packets on one queue at ``hdr_len`` 1 and a ``FLUSH_TIME`` of 128 ran at 0.7611 beats per cycle
at the least over ring offsets 0 to 31 on the RTL of run 11, below the 0.8011 that the plan gave before commit
c03b4d9, and at a ``FLUSH_TIME`` of 72 at 0.7708 (review row R-25). A waiting record line was patient only in the
cycle after it was formed, and only while both header rings had room. At these settings the header record rings
are full most of the time, so the lines were urgent at once, went to the payload pair ahead of the W reads and
took a bank that a W read of the same cycle wanted. W trailed its AW and the input was held.

Commit 2bb39db:

- A waiting line is patient while, were it not written in that cycle, three or more cycles would still come
  before the next line can be formed, or two while both header rings have room. The bound is read from the
  assembly register and the records one and two cycles ahead. A patient line takes only the preferred ring of
  its pair and only if that ring has room. ``formal/record.m`` (commit 9b50eab) checks that no waiting line is
  overwritten under this rule, and finds each of three seeded faults.
- A read-back from the payload pair goes after an urgent line and before the W reads.
- The write master asserts the bounds that the deadline rests on: no three records in a row, both header banks
  never line-written two cycles in a row, both payload banks at most two, one pair always with room in both
  rings. Every bench run of both sign-off runs passed with them.

Variants measured on the way, with the simulator and the record probe (``hdr_len`` 1, ``FLUSH_TIME`` 128 least
over offsets 0 to 31, and ``FLUSH_TIME`` 64 at ``hdr_len`` 1 to 7): the patience rule alone, without the payload
read-back order, 0.7515 (payload record lines waited at the head of the read-back for a bank that the W reads
left free, and the record path backed up into the header rings); patience until a record reaches the assembly
register, 0.9233 but 0.9449 at ``FLUSH_TIME`` 64 ``hdr_len`` 2, and the model finds an overwrite under it; patient
lines allowed into the other pair, 0.7460 to 0.7733; read-backs of both pairs ahead of the W reads, 0.8990 but
0.9723 at ``FLUSH_TIME`` 64 ``hdr_len`` 7.

On the RTL of run 11 the bench's slow run fails: port 0 at 0.8696 in the ``FLUSH_TIME`` 72 phase and 0.7670 to
0.7912 in the ``FLUSH_TIME`` 128 phase, with a drain timeout. On this RTL it passes in the sign-off run: 1.0000 at
``FLUSH_TIME`` 64 and 72, 0.8989 to 0.9074 at 128. ``make record-table`` gives 1.0000 at every ``hdr_len`` of the
plan's table at ``FLUSH_TIME`` 64 and at 1 to 7 at 72, and 0.8970 to 0.9147 at ``hdr_len`` 1 to 3 at 128
(plan, Flush time and record regions).

The partition gained setup margin at the slow corner, from +35.3 to +63.1 ps in func: the worst path now runs
from the location FIFO's head to a payload macro's address pin (``u_wr_master.location_head[8]`` to
``u_pay_stage.u_bank0_high`` ``addr_in[4]``). The VSS drop rose from 0.27% to 0.70% (limit 0.8%), at the clock
root buffer ``clkbuf_0_clk``.

Reports
-------

::

   PASS  bench        15 of 15 items passed, 53 s
   PASS  coverage     3 of 3 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 123 s
   PASS  electrical   25 of 25 items passed, 564 s
   PASS  slack        72 of 72 items passed, 572 s
   PASS  power        3 of 3 items passed, 806 s
   PASS  ir           2 of 2 items passed, 967 s
   PASS  mutants      2 of 2 items passed, 1026 s
   PASS  drc          3 of 3 items passed, 1033 s
   PASS  gatesim      24 of 24 items passed, 1104 s
   PASS  clocks       20 of 20 items passed, 1312 s
   PASS  sdc          38 of 38 items passed, 1314 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hds_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== ================ ================
Figure                              Run 11           This run
=================================== ================ ================
Die (um)                            235.98 x 150.66  236.20 x 150.66
Synthesized cells                   63,696           63,811
Setup at SS, func / shift (ps)      +35.3 / +10.0    +63.1 / +14.9
Setup at SS, capture / mbist (ps)   +37.1 / +35.3    +63.1 / +63.1
Hold at FF / SS (ps)                +8.9 / +24.6     +9.9 / +30.8
Power (mW)                          79.23            79.32
Static drop, VDD / VSS              0.28% / 0.27%    0.28% / 0.70%
Coverage, lines / branches          100% / 100%      100% / 100%
Mutants, all / control              27 / 20          28 / 20
SLVT share                          2.8%             3.8%
=================================== ================ ================

The core less the macros is 43.1% used (``make check-floorplan``), and the 16 chains hold 923 to 924 flops. DRC
and the router report 0 violations. The scan shift simulation, the BIST simulation (clean and with a faulty
macro model) and the four-state reset simulation of the final netlist pass (``make scan-sim-port bist-sim-port
xsim-port``).

Mutants
-------

The run's two survivors are those of run 11 that the record capacity check of commit 7f24939 left:
``mbist_start_pin``'s reset (``hds_port.sv:94``) and a constant of ``memwr_v2`` in ``u_wr_master.delay_valid``.
