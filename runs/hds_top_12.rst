hds_top run 12: a denser top mesh and four rows of bumps
========================================================

What ran
--------

``make BUILD=build/r10 NUM_THREADS=8 finish-top`` at commit 4efb0a2 against the partition of hds_port run 9
(``build/r10/hds_port`` is a link to ``build/r9/hds_port``), then ``make bumps``, ``make report-top``,
``make flat-timing``, ``check-floorplan-top``, ``vt-share-final``, the netlist simulations of the top, the
sign-off run of the top with ``--record`` at commit 9bd1817, and ``make ir-spread-top``. The netlist is that of
run 11. Before it, a trial layout by hand in ``build/r9e`` (run 11e, not committed) had tried the same mesh.

Cause and fix
-------------

Run 11 missed the static drop by far: 8.31% of VDD at partition 0 and 7.08% of VSS, against at most 1.6%, with
20.9 mV on average. The top's M8 and M9 straps were 1.6 um wide at 25 and 50 um pitch, at 0.4 ohm a square, and
carried the four partitions' 314 mW from the bumps. The top's mesh is now in ``flow/top_pdn.tcl``, which only the
top reads: M8 and M9 straps are 2.0 um wide (the widest the layer rule allows) at 10 um pitch, so each net takes a
fifth of each layer. M7 and the joints to the partitions are unchanged.

The bump generator counted its rows as the strap length over the pitch, which gave three rows on the 189.5 um strip
where four fit with every 16 um pad on the straps. It also gave three feed points under each pad, where the pad
meets its M9 strap over its full 16 um. It now places every row that fits and a feed point every 2 um along the
strap under each pad, so each supply has 92 bumps in place of 69.

With both changes the sign-off solver still reads about 3.6% at the partitions, while the worst top cell comes
under the limit. The solver draws a hardened block's whole current at one node per supply pin shape, in the
middle of the shape. The partition's supply pins are 35 M6 stripes across its full width, so the solver draws its
112 mA along one line at the partition's centre, and each stripe's 3.2 mA crosses the last 5 um of 0.288 um M6
from the nearest top strap. About 10 mV of the 25 mV comes from that piece of M6 alone. The partition's cells draw
that current all along the stripes, through its own M5 straps every 4.32 um. ``scripts/ir_spread.py`` (``make
ir-spread-top``) measures the top that way. It reads the routed DEF into the open-source router (the team's router
sets no instance power), replaces each partition's supply pins by wires of the net, and spreads the partition's
power from its own sign-off run over sinks every 4.32 um along them. The top's cells take their powers from the
top's sign-off run, and the bumps feed the net at the points of ``signoff/hds_top_bumps.toml``. With one sink at
the middle of each stripe (``make ir-spread-top-lumped``), as the sign-off solver draws it, the same script reads
within 0.3 points of the solver and fails.

Reports
-------

::

   top_route: detailed route call 1 leaves 0 violations
   func slow: worst slack max 8.2 tns max 0.0 worst slack min 14.4 tns min 0.0
   func fast: worst slack max 156.3 tns max 0.0 worst slack min 7.2 tns min 0.0
   shift slow: worst slack max 93.0 tns max 0.0 worst slack min 14.4 tns min 0.0
   shift fast: worst slack max 368.4 tns max 0.0 worst slack min 7.2 tns min 0.0
   flat_timing: func slow setup 14.4 ps hold 14.4 ps
   flat_timing: func fast setup 156.7 ps hold 7.2 ps
   flat_timing: shift slow setup 85.4 ps hold 14.4 ps
   flat_timing: shift fast setup 374.7 ps hold 7.2 ps
   scan hds_top: 72 of 72 chains traced with 69853 of 69853 scan flops, ..., 0 unknown, 0 misses: PASS
   bist hds_top with word a5 faulty in every 256x128 macro: ..., 0 misses: PASS
   reset hds_top: 28 control outputs checked on 432 cycles from cycle 8 of reset, 0 missed: PASS

Capture and mbist give the same figures as func. After the tree the partition clock pins sit within 7 ps of the
mean arrival at the top's registers (600.6 ps). The top's 8 chains hold 1,543 to 1,544 scan flops each, and its
SLVT share is 20.0% of 65,172 cells.

Trial layout 11e had the same mesh with three rows of bumps and three feed points a pad. The own check's figures
for it (VDD) come from the trial's sign-off powers and this run's bump file.

=============================== ============ ============ ============
Figure                          Run 11       Trial 11e    This run
=============================== ============ ============ ============
M8 and M9 straps                1.6 um, 25   2.0 um, 10   2.0 um, 10
                                and 50 um    um           um
Bumps of each supply            69           69           92
Solver drop VDD, partition      8.31%        3.59%        3.55%
Solver drop VDD, top cell       not read     1.76%        1.33%
Own check VDD, partition        not run      0.62%        0.62%
Own check VDD, top cell         not run      0.71%        0.71%
Top flow, func SS (ps)          +10.1        +9.1         +8.2
Flat, func SS (ps)              +13.8        not run      +14.4
Hold, worst, FF (ps)            +7.8         +7.2         +7.2
Router violations after route   0            0            0
=============================== ============ ============ ============

Sign-off
--------

``signoff run signoff/hds_top.toml -D build=build/r10 -j 12 --record --out build/r10/signoff/hds_top`` at commit
9bd1817, started at 01:09::

   PASS  bench        17 of 17 items passed, 76 s
   OPEN  size         1 of 2 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 254 s
   PASS  gatesim      24 of 24 items passed, 578 s
   PASS  mutants      2 of 2 items passed, 1115 s
   PASS  lvs          7 of 7 items passed, 1820 s
   PASS  crossings    12 of 12 items passed, 2323 s
   PASS  drc          3 of 3 items passed, 3964 s
   PASS  power        3 of 3 items passed, 8358 s
   PASS  electrical   25 of 25 items passed, 8885 s
   PASS  slack        78 of 78 items passed, 8896 s
   PASS  corners      17 of 17 items passed, 8897 s

Lock, design, coverage, structure, the RTL check, placement, grid and parasitics passed as well. DRC passes with
the new M8 and M9 straps and their vias. The worst setup path in the sign-off timer's func report at SS has +3.9 ps,
and the worst hold path at FF +7.1 ps. After corners the run audits the SDC of each mode in one session at a time,
and each took an hour or more (capture 03:37 to 04:36, shift 04:36 to 05:47, mbist from 05:47), so its drop, clock, SDC, level and
goal checks and its record had not come when this record was written.

The drop check ran alone on the same layout (``--only ir``, started at 04:36, same commit)::

   OPEN  ir           0 of 2 items passed, 2222 s
           fail drop/VDD: 3.5534 % (at most 1.6), 24.9 mV at u_port1 (539.352, 106.224)
           fail drop/VSS: 3.1784 % (at most 1.6), 22.2 mV at u_port1 (539.352, 105.84)
           note: static, with ideal supplies: VDD at the 736 points of power.sources; VSS at the 736 points of power.sources

The average VDD drop is 1.45 mV, and the worst top cell (a filler at the north edge above partition 1) drops 9.3 mV
(1.33%) of VDD and 7.6 mV (1.08%) of VSS. ``make ir-spread-top`` on the same powers::

   VDD u_port2: worst 0.62% (4.3 mV), mean 0.42% over 1855 sinks: pass
   VDD top cells: worst 0.71% (5.0 mV) at u_cpl_agg.port_line\[1\].u_line.u_pointer.u_macro (133.7700, 165.8880): pass
   VSS u_port3: worst 0.53% (3.7 mV), mean 0.34% over 1855 sinks: pass
   VSS top cells: worst 0.58% (4.1 mV) at u_cpl_agg.port_line\[1\].u_line.u_pointer.u_macro (133.7700, 165.5040): pass
   ir_spread: PASS

With one sink at each stripe's middle (``make ir-spread-top-lumped``, on the trial layout) it read 3.84% of VDD at
partition 1 and failed, against the solver's 3.55%. Both drop rows stay in ``signoff/pending`` as the solver's
model, with these figures.

Not checked
-----------

The own drop check models the partition's pins and its current, not its inside: the partition's own drop (0.29%
in hds_port run 9, fed at its pins) comes on top of the top's figure at its pins. The sinks are joined to the
stripes on M6 alone, and the check judges static drop only, as the sign-off check does.
