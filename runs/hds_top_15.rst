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

Not checked
-----------

No whole sign-off run has been made on this layout, so its DRC, LVS, clocks, SDC audits, power, drop and
gate-level checks have no verdict from the command yet. The partition is unchanged, so its run at commit 3796978
still serves ``levels``.
