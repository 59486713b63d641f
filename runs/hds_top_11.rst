hds_top run 11: port buffer at rst_n and a taller south band
============================================================

What ran
--------

``make BUILD=build/r9d NUM_THREADS=8 finish-top`` at commit 832745b against the partition of hds_port run 9
(``build/r9d/hds_port`` is a link to ``build/r9/hds_port``), then ``make report-top``, ``make flat-timing``,
``make bumps``, the netlist simulations of both levels and the sign-off run of the top with ``--record``. Three
layouts of the same netlist came before it: run 11a in ``build/r9`` (south band 23.76 um, M2 kept 50% free),
run 11b in ``build/r9b`` (the same band, M2 kept 60% free) and run 11c in ``build/r9c`` (the taller band, with
the 5 ps setup margin of run 10 in the routed rounds).

Cause and fix
-------------

``rst_n`` reached the reset synchronizer's first scan flop with no buffer between, because the flow's port
buffering counts a port that meets only flops as buffered. The tree stage now inserts a port buffer at each
asynchronous input as well::

   top_cts: 1253 port buffers added
   top_cts: port buffer port_buffer_rst_n9857 at rst_n

With that one cell the detailed route of run 11a no longer closed. Its first call left 33 violations, and two
further calls from the same wires left 19 and 15, all shorts and end-of-line spacing on M2 and M4 beside the
M5 strap via stacks at x = 236.7 and 241.0 um, inside the south band::

   [WARNING DRT-9910] 33 violations are left after 8 rounds; this call does not close the route.
     5 at ( 232.27 3.31 ) - ( 232.38 3.64 ): more nets than tracks
     4 at ( 236.55 17.42 ) - ( 236.72 18.49 ): more nets than tracks

That stretch lies under the west end of partition 0's pin field, where its configuration pins (``cfg_req_*``,
``cfg_rsp_rdata``) come down into the band beside the completion and configuration lanes of all four
partitions, which run west along the band to the west end. Global routing reported more than 10,000
horizontally congested gcells there, the most at x = 220 to 320 um. Run 10 had routed the same stretch clean, so
it sat on the edge. Routing again only the nets of the violations after a call left 28, so the route stage
keeps its further calls (``route_calls``, up to three) but does not rely on them.

Run 11b kept 60% of M2 free in global routing. Its route closed in the first call, but nets pushed out of the
band took detours over partition 0 on M7 and back through the north band. One net from
``port_line[2].u_line.waiting[0][57]`` (x = 370 um) to its slot registers in the west end carried 62 fF on a
24 um stretch and missed setup by 13.9 ps after the ECO rounds, and 19 pins were over the 320 ps slew limit (up
to 732 ps) where no buffer could be placed. Run 11b was therefore not used.

This run makes the south band 28.08 um tall, the next step at which the partitions stay on the 4.32 um grid of
the M5 straps, and keeps M2 at 50% free. The strip becomes 1137.5 x 189.5 um, which is 6.0:1, and the band has
18% more horizontal tracks. The route of run 11c closed in its first call, and its ECO rounds closed setup in
every mode (func +4.5 ps at SS). The sign-off timer, run on run 11c with ``--only slack,electrical``, found
eight endpoints from ``cfg_out_tready`` into the configuration output slice short by up to 2.2 ps::

   fail setup/func/SS: -0.002155 ns (at least 0), cfg_out_tready to u_cfg_out_slice.spare_data[14]$_DFFE_PP_/D; 8 of 27349 endpoints miss, by 0.00586 ns in all

Both timers take the port's budget from the same reference register, so the 6.7 ps between them is their
extraction. The routed rounds now keep 10 ps of setup in hand instead of 5, and this run is run 11c again with
that margin. The same sign-off run passed the port buffer check, so its pending row is removed.

Reports
-------

::

   top_route: detailed route call 1 leaves 0 violations
   func slow: worst slack max 10.1 tns max 0.0 worst slack min 21.6 tns min 0.0
   func fast: worst slack max 157.4 tns max 0.0 worst slack min 7.8 tns min 0.0
   shift slow: worst slack max 66.7 tns max 0.0 worst slack min 21.6 tns min 0.0
   shift fast: worst slack max 321.5 tns max 0.0 worst slack min 7.8 tns min 0.0
   flat_timing: func slow setup 13.8 ps hold 21.6 ps
   flat_timing: func fast setup 150.2 ps hold 7.8 ps
   flat_timing: shift slow setup 64.0 ps hold 21.6 ps
   flat_timing: shift fast setup 325.8 ps hold 7.8 ps
   scan hds_top: 72 of 72 chains traced with 69853 of 69853 scan flops, ..., 0 unknown, 0 misses: PASS
   bist hds_top with word a5 faulty in every 256x128 macro: ..., 0 misses: PASS
   reset hds_top: 28 control outputs checked on 432 cycles from cycle 8 of reset, 0 missed: PASS

Capture and mbist give the same figures as func. After the tree the partition clock pins sit within 13 ps of
the mean arrival at the top's registers (561.0 ps), with one BUFx4 at three of them. The top's own 8 chains
hold 12,349 scan flops, 1,543 to 1,544 each (spread 0.06%), and its SLVT share is 21.0% of 69,224 cells (run 11c: 19.3%).

=============================== ========== ========== ========== ========== ==========
Figure                          Run 10     Run 11a    Run 11b    Run 11c    This run
=============================== ========== ========== ========== ========== ==========
South band (um)                 23.76      23.76      23.76      28.08      28.08
M2 kept free in global route    50%        50%        60%        50%        50%
Setup margin, routed rounds     5 ps       5 ps       5 ps       5 ps       10 ps
Router violations after route   0          15         0          0          0
Top flow, func SS (ps)          +5.1       not run    -13.9      +4.5       +10.1
Flat, func SS (ps)              +12.1      not run    not run    +5.5       +13.8
Flat, shift SS (ps)             +14.5      not run    not run    +61.3      +64.0
Hold, worst, FF (ps)            +6.8       not run    +7.3       +7.2       +7.8
Pins over the slew limit        0          not run    19         0          0
Sign-off timer, func SS (ps)    +4.0       not run    not run    -2.2       +3.8
Strip height (um)               185.2      185.2      185.2      189.5      189.5
=============================== ========== ========== ========== ========== ==========

Sign-off
--------

``signoff run signoff/hds_top.toml -D build=build/r9d -j 12 --record`` on this layout, started at 21:24 with the
bench of commit d64dc30::

   PASS  gatesim      24 of 24 items passed, 545 s
   PASS  mutants      2 of 2 items passed, 992 s
   PASS  lvs          7 of 7 items passed, 2916 s
   PASS  power        3 of 3 items passed, 3237 s
   PASS  drc          3 of 3 items passed, 3705 s
   PASS  crossings    12 of 12 items passed, 5536 s
   FAIL  ir           0 of 2 items passed, 6110 s
           fail drop/VDD: 8.3064 % (at most 1.6), 58.1 mV at u_port0 (299.16, 106.224)
           fail drop/VSS: 7.0821 % (at most 1.6), 49.6 mV at u_port1 (539.352, 105.84)
   PASS  electrical   25 of 25 items passed, 6927 s
   PASS  slack        78 of 78 items passed, 6933 s
   PASS  corners      17 of 17 items passed, 6933 s

The sign-off timer's worst slacks are +3.8 ps setup in func, capture and mbist at SS, +167.5 ps in shift at SS
and +7.6 ps hold at FF, so the 10 ps margin leaves 3.8 ps at sign-off. The port buffer check passes. The size check
stays open with 45,262 cells against at most 42,000.

The static drop is the top's first. Its solver puts each partition's 78.6 mW at the partition, and the drop is
worst there: 58.1 mV of VDD at partition 0, with 20.9 mV on average over the strip. Along the strip the worst
drop of each 50 um stretch is 16 to 29 mV over the west end and 57 to 58 mV under the middle of each partition.
The partition's 35 M6 supply stripes meet the top's M7 straps every 10.8 um, so the limit is the top's mesh above
them: M8 and M9 straps of 1.6 um at 25 and 50 um pitch, at 0.4 ohm a square, carry about 0.66 A from bumps 50 um
apart. Both misses stand in ``signoff/pending``.

A trial layout in ``build/r9e`` tested the mesh by hand and was not committed. It used the flow of this run with
M8 and M9 straps of 2.0 um (the kit's widest) at 10 um pitch, and ``signoff run --only ir`` on a copy of the
configuration with that layout's bump points. VDD then dropped 3.59% at the worst point, the node of partition 1,
where the solver takes the partition's current. The worst top cell dropped 1.76% and the average 2.25 mV. The
finish of that trial met setup at +9.1 ps. So the denser mesh removes most of the drop, but the partitions'
connection needs more than the mesh. The VSS half of the trial had not finished when this record was written.

Mutants were caught 26 of 30 (control 17 of 20), as in run 10. The survivors are a high bit of a 32-bit drop
counter in partition 1 (20 bits are never reached), bit 1 of the scan-mode shadow of one ring pointer macro, the
last stage of the reset pipeline, a bit of an error record field and the error count's reset in partition 2's
write master, the write master's readback bypass, and a header macro's chip enable held on outside BIST.

Not checked
-----------

Run 11b's second func ECO round was tried by hand only, to see whether the setup miss would close (it did, at
+5.0 ps). Its slew misses remained. No earlier top run had reached the drop check, so whether the taller strip
changed the drop is not known.
