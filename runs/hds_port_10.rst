hds_port run 10: record rings per bank and the release window
=============================================================

What ran
--------

``make BUILD=build/r17 NUM_THREADS=8 finish-top`` on a new machine at commit f6c5606 (RTL of commit 2e39657), which
laid out the partition (``finish-port``, views) before the top, then the own checks on the final netlists and
``signoff run signoff/hds_port.toml -D build=build/r17 -j 12 --record`` at commit 52318ab (19:21 to 19:45).

Cause and fix
-------------

Two faults of the write master's completion path came from bench phases that the bench did not have yet
(``backpressure``, phases ``long_stall`` and ``toggled_stalls``, commit 8febc45; review rows R-21 and R-22).

- With the completion port stalled for 5,000 cycles under 1,500-byte packets and write responses one cycle after
  the last W beat, a stream's acknowledged line count ran more than 2,048 lines past the oldest record. The 12-bit
  compare then read that record as unacknowledged for good. The back now keeps the last line of each stream's
  newest released completion and holds the input at 1,024 lines beyond it.
- Under completion stalls in rounds with packets of 1 to 64 bytes, a waiting record line had one candidate bank
  per pair, which line writes could take in every cycle before the next line was formed, and the spill register
  was overwritten (assertion ``form_line && spill_valid && !spill_leaves``). Each record region is now two rings,
  one per bank, the location FIFO notes pair and bank, a waiting line goes ahead of the W reads, and the hold keeps
  one pair with 10 free lines in both rings.

On the former RTL the long stall left 80 completions of queue 1 missing on three ports (drain time-out), and the
assertion fired in 5 of 6 seeds of the stall rounds. On this RTL the whole bench passes, and 16 of 16 seeds of
``backpressure``.

The location FIFO's second bit, the ring counters and the release registers add 1,598 cells, so the floorplan,
which sizes the die from the cell area, gives a die 4.64 um wider than run 9.

Reports
-------

::

   PASS  bench        15 of 15 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  slack        72 of 72 items passed, 660 s
   PASS  power        3 of 3 items passed, 954 s
   PASS  mutants      2 of 2 items passed, 998 s
   PASS  gatesim      24 of 24 items passed, 1102 s
   PASS  drc          3 of 3 items passed, 1105 s
   PASS  ir           2 of 2 items passed, 1184 s
   PASS  clocks       20 of 20 items passed, 1390 s
   PASS  sdc          38 of 38 items passed, 1392 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hds_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== ================ ================
Figure                              Run 9            This run
=================================== ================ ================
Die (um)                            231.12 x 150.66  235.76 x 150.66
Synthesized cells                   61,884           63,482
Setup at SS, func / shift (ps)      +51.5 / +11.1    +87.1 / +10.2
Hold at FF / SS (ps)                +8.4 / +24.8     +9.2 / +29.4
Power (mW)                          78.57            79.13
Static drop                         0.29%            0.32%
Utilization, core less macros       43.4%            43.2%
SLVT share                          5.4%             2.1%
Chains                              16 x 898-899     16 x 923-924
Coverage, lines / branches          100% / 100%      100% / 100%
Mutants, all / control              28 / 20          28 / 20
=================================== ================ ================

Capture and mbist give the figures of func. The two surviving mutants are those of run 9 (``mbist_start_pin``'s
reset, a constant of ``memwr_v2``). The own checks on this build pass: ``check-floorplan``, the scan shift and
capture of all 16 chains with 0 unknown bits, BIST clean and with a faulty 256x128 model, and the reset check of
17 control outputs. The record was written with ``--record``, since the die, the cell count and the power moved
by more than 2%. A first whole run without ``--record`` was stopped at the SDC audits for that reason.

Not checked
-----------

The DRC deck ran on 77 of the die's 384 windows. The equivalence of the RTL check rests on 20,000 random cycles
for one of 46,151 compare points (``u_wr_master.burst_entry[23][1]``), as the command notes. The partition layout
of ``build/r17`` was made with ``flow/place.tcl`` as it stood before commit 77aba7c, whose new step acts only at
the top; the partition was not laid out again with it.
