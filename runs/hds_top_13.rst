hds_top run 13: configuration input held through the clear
===========================================================

What ran
--------

``make BUILD=build/r11 NUM_THREADS=8 finish-top`` at commit cafcb58 against the partition of hds_port run 9, then
``make report-top``, ``make flat-timing``, ``check-floorplan-top``, ``vt-share-final``, the netlist simulations
of the top, and ``signoff run signoff/hds_top.toml -D build=build/r11 -j 4 --only
equiv,rtl,gatesim,slack,electrical``. The flow and grid are those of run 12.

Cause and fix
-------------

A new bench check holds every ready output low for the 256 cycles after reset in which the contexts and ring
pointers clear, as the specification's reset table asks. It failed every bench test on the RTL of run 12::

   BENCH FAIL cycle 47: ready outputs 10000 high 5 cycles after reset, within the 256-cycle clear

The configuration input slice that commit 61a0b71 put in front of the router takes up to two beats while the
router is held, so ``cfg_in_tready`` rose 5 cycles after reset, and would also rise during BIST. A register of
the router's hold now gates the slice's input and ``cfg_in_tready`` (commit cafcb58). The beats that the slice took
early only waited there, so no data was lost, but the pin broke the specification. The top's synthesized cell
count went from 45,472 to 45,592, mostly through a different choice of cells by synthesis.

Reports
-------

::

   top_route: detailed route call 1 leaves 0 violations
   func slow: worst slack max 7.7 tns max 0.0 worst slack min 21.6 tns min 0.0
   func fast: worst slack max 163.1 tns max 0.0 worst slack min 8.0 tns min 0.0
   shift slow: worst slack max 46.9 tns max 0.0 worst slack min 21.6 tns min 0.0
   flat_timing: func slow setup 7.8 ps hold 21.6 ps
   flat_timing: func fast setup 157.7 ps hold 8.0 ps
   flat_timing: shift slow setup 48.0 ps hold 21.6 ps
   scan hds_top: 72 of 72 chains traced with 69854 of 69854 scan flops, ..., 0 unknown, 0 misses: PASS
   bist hds_top with word a5 faulty in every 256x128 macro: ..., 0 misses: PASS
   reset hds_top: 28 control outputs checked on 432 cycles from cycle 8 of reset, 0 missed: PASS

Capture and mbist give the same figures as func. The partition clock pins sit within 14 ps of the registers' mean
arrival (588.3 ps), the 8 chains hold 1,543 to 1,544 scan flops, and the SLVT share is 12.1% of 64,583 cells.

=============================== ============ ============
Figure                          Run 12       This run
=============================== ============ ============
Top flow, func SS (ps)          +8.2         +7.7
Flat, func SS (ps)              +14.4        +7.8
Flat, shift SS (ps)             +85.4        +48.0
Hold, worst, FF (ps)            +7.2         +8.0
SLVT share                      20.0%        12.1%
Router violations after route   0            0
=============================== ============ ============

Sign-off
--------

``signoff run signoff/hds_top.toml -D build=build/r11 -j 4 --only equiv,rtl,gatesim,slack,electrical``, started at
03:30 beside the recording run of run 12::

   PASS  equiv        6 of 6 items passed, 250 s
   PASS  rtl          6 of 6 items passed, 269 s
   PASS  gatesim      24 of 24 items passed, 669 s
   PASS  electrical   25 of 25 items passed, 5121 s
   PASS  slack        78 of 78 items passed, 5126 s
   figures: period_ns=1 setup_slack_ns=0.008275 hold_slack_ns=0.007688

The sign-off timer's worst setup slack is +8.3 ps in func, capture and mbist at SS and +149.8 ps in shift at SS,
and its worst hold slack is +7.7 ps at FF. The bench at this commit passes all 12 tests, with 100% of lines and
99.89% of branches covered and 27 of 30 mutants caught (control 19 of 20), in ``signoff run --only
bench,coverage,mutants``.

The drop check ran alone on this layout as well (``--only ir``, started at 04:59), followed by ``make
ir-spread-top``, with the same figures as run 12::

   fail drop/VDD: 3.5531 % (at most 1.6), 24.9 mV at u_port1 (539.352, 106.224)
   fail drop/VSS: 3.1783 % (at most 1.6), 22.2 mV at u_port1 (539.352, 105.84)
   VDD u_port2: worst 0.62% (4.3 mV), mean 0.42% over 1855 sinks: pass
   VDD top cells: worst 0.71% (5.0 mV) at u_cpl_agg.port_line\[1\].u_line.u_pointer.u_macro (133.7700, 165.8880): pass
   ir_spread: PASS

Not checked
-----------

No full sign-off run was made on this layout, so its DRC, LVS, power, crossings, clocks and the SDC audits are
those of run 12 at most, which has the same grid and floorplan. A full run of the top takes more than six hours
here, most of it in the SDC audits, so it must start at the beginning of a working day.
