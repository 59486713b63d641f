hds_top run 9: register stages on the top's long paths
======================================================

What ran
--------

``make BUILD=build/r9 NUM_THREADS=8 finish-top`` on the routed partition of hds_port run 9, first with the RTL of
commit 3f21837 as far as the tree, then again with the register stages of commit 61a0b71, followed by
``make flat-timing``.

Cause and fix
-------------

With the RTL of run 8 on the new partition, the tree stage's timing at SS missed by up to 120 ps, all of it at the
west end::

   u_cfg_router.reply_data[34]$_DFFE_PP_/D  1504.13 1624.46 -120.33 (VIOLATED)
   u_bist_sched.result[2]$_DFFE_PP_/D       1516.48 1575.96  -59.48 (VIOLATED)
   u_cfg_router.req_valid[0]$_DFFE_PP_/D    1487.61 1591.19 -103.58 (VIOLATED)

The first two start at ``u_port3``, the partition farthest from the west end, whose response and BIST done
leave its pin at 763 ps and cross the strip through 20 repeaters before the router's logic. The third starts at
``cfg_in_tvalid``, whose 550 ps budget leaves 340 ps for the router's state logic. ``cfg_out_tready`` reached the
same state logic. Commit 61a0b71 registers the partitions' responses at the router and their BIST busy and done
flags at the scheduler, puts a two-entry slice with a registered ready on ``cfg_in`` and on ``cfg_out``, and
puts a skid register behind the completion port so that ``cq_awready`` and ``cq_wready`` reach only the port
registers (run 8's aggregator paths). The bench passes with them at both levels.

Reports
-------

::

   top_cts:   worst slack max 4.5    tns max 0.0      worst slack min 6.4
   top_finish: worst slack max -0.4  tns max -0.9     worst slack min 7.2
   flat_timing: func slow setup -22.0 ps hold 20.7 ps
   flat_timing: shift slow setup -26.1 ps hold -2.9 ps
   flat_timing: func fast setup 178.5 ps hold 7.2 ps

The top's own timing met to within a picosecond, but flat timing still missed by 22 to 26 ps, on the south write
ports and on ``scan_out``, and hold by 2.9 ps at the ``cfg_in`` slice in shift mode. The flat means of the clock
arrival at SS were 589 ps at the partitions' registers and 628 ps at the top's own, so the partitions ran 38 ps
ahead of the top, and flat timing, whose mean arrival is mostly the partitions', counted the top's ports from a
reference 32 ps early. Run 10 takes this up.
