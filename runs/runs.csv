run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
hds_top_1,87352e2,hds_top,cts,-1132.6,-2035402.0,-1047.4,,,141372,"func at both corners on placement estimates; partition view from its placement (clk pin 5785 fF), tree latency 350 to 4051 ps"
hds_top_2,87352e2,hds_top,route,-924.3,-666823.5,8.1,,,,"func on global routes; detailed route stopped at DRT-0073, 3904 partition pins off the M5 tracks"
hds_top_3,87352e2,hds_top,final,-99.5,-26707.7,-31.4,0,0,142377,"func slow WNS/TNS; hold is the worst over modes and corners (shift slow); shift setup -1277.5, capture -280.1; partition views from its routed database"
hds_top_4,87352e2,hds_top,final,-319.9,-131533.8,-14.9,0,0,142224,"func slow WNS/TNS; hold worst is shift fast; shift setup -1255.8, capture -351.2; capture and shift repair stages added"
hds_port_1,working tree,hds_port,place,-278.8,-3055.9,-8.7,215,,19223,"54302 cells; ideal clock at SS; register WNS -18.9 ps, the rest on scan_out (constraint fault); overflow from a trial global route before the tree"
hds_port_2,working tree,hds_port,route,-159.4,-2120.3,1.1,4,0,19546,"header SRAM seam left 1 M4 spacing violation until the stacked macros were spaced; layer adjustments 0.40/0.20/0.10/0.10/0.10; WNS all on scan_out"
hds_port_3,working tree,hds_port,final,-261.3,-2052.7,10.2,2,0,20026,"57862 cells; sign-off slack/electrical/clocks: capture -261.3 ps (wrapper scan bypass), func -117.6 ps (scan_out only), 13 slew pins and 18 unbuffered ports; clocks pass; TNS is the flow's func figure"
hds_top_5,87352e2,hds_top,route,-74.3,-5896.5,-33.0,0,0,141362,"run 5a: crosstalk cures off; func slow WNS/TNS; capture -326.8; shift setup +3.3; hold worst is shift"
hds_top_5,87352e2,hds_top,final,-64.2,-35890.7,-9.2,0,0,141434,"run 5b: one routed repair round in capture, shift, func; capture -64.2, shift +3.2; hold worst shift fast; flat: func -71.8, capture -200.2, shift -19.7, hold -20.9; 64180 cells, SLVT 12.7%"
hds_top_6,87352e2,hds_top,final,-99.2,-120668.4,7.1,0,0,141505,"func slow WNS/TNS; capture -99.2; shift setup +31.8; hold met in every mode at both corners; flat: func -105.2, capture -200.2, shift +11.3, hold +2.7; 65541 cells, SLVT 11.9%"
hds_top_7,87352e2,hds_top,final,-60.1,-37020.8,6.4,0,0,141276,"func slow WNS/TNS; capture -165.7; shift setup +0.2; hold met in every mode at both corners; flat: func -95.5, capture -200.2, shift -9.9, hold -2.6 (shift fast); 62790 cells, SLVT 12.7%"
hds_port_4,working tree,hds_port,final,-325.4,0.0,9.5,4,0,20048,"57783 cells; sign-off: func and mbist met, shift scan_out -8.9 ps, capture -325.4 ps (2017 ends through the wrappers' scan bypass); electrical passes after port buffers and slew margins; TNS is the flow's func figure"
hds_port_5,working tree,hds_port,final,6.0,0.0,9.5,2,0,20655,"59190 cells with scan shadow registers (registered gate enable); sign-off slack 72/72 and electrical 25/25 pass; worst setup is shift scan_out at SS; electrical repair with case analysis lifted on scan_en/scan_mode"
hds_port_6,working tree,hds_port,final,16.1,0.0,10.1,2,0,20602,"bands 26 and 22 um, die 227.9 x 150.7; sign-off slack 72/72, electrical 25/25, placement, grid and routing pass, antenna n/a; worst setup is shift scan_out at SS, func +52.7 ps"
hds_port_7,working tree,hds_port,final,18.4,0.0,9.7,1,0,20624,"SRAM clock pins only on ungated register leaves (one had been behind the shadow gate since run 5); sign-off slack 72/72 and electrical 25/25 pass; clocks check still running at hand-over"
hds_port_8,de607fa,hds_port,signoff,18.4,0.0,9.7,0,0,20624,"full sign-off: 27 checks pass; mutants 24/30 and the record file miss; func SS +64.5 ps, shift SS +18.4 ps, IR 0.42%, power 76.9 mW"
hds_top_8,bdfd94a,hds_top,final,-92.6,-4645.0,5.1,0,0,,"6:1 strip 1123.8 x 185.2 um on the routed 6:1 partition; port buffers; flat func/capture/mbist -75.7 ps (completion aggregator), shift +20.3, hold +1.2; SLVT 23.0%"
hds_port_9,3f21837,hds_port,signoff,11.1,0.0,8.4,0,0,,"frozen RTL rebuilt on a new machine, die 231.1 x 150.7; full sign-off 27 pass, open mutants 24/30 and record; func SS +51.5 ps, IR 0.29%, 78.6 mW, SLVT 5.4%"
hds_top_9,61a0b71,hds_top,final,-0.4,-0.9,7.2,0,0,,"register stages at the west end and the completion port; flat func -22.0, shift -26.1, hold -2.9 (partitions 38 ps ahead of the top's registers)"
hds_top_10,e71a713,hds_top,final,5.1,0.0,6.8,0,0,,"partition clock pins aligned (one BUFx4 each), ECO setup margin 5 ps; flat func +12.1, shift +14.5, hold +6.8; die 1137.5 x 185.2, SLVT 18.4%"
hds_top_11a,46b5344,hds_top,route,-1.3,-1.3,6.5,0,15,,"rst_n port buffer; 23.76 um south band; three detailed route calls leave 33, 19, 15 shorts beside the M5 strap vias under partition 0's configuration pins"
hds_top_11b,e6b2c1d,hds_top,final,-13.9,-48.4,7.3,0,0,,"M2 kept 60% free: routes close but nets detour over partition 0 (62 fF on 24 um), 19 pins over the slew limit; not used"
hds_top_11c,16da5c7,hds_top,final,4.5,0.0,7.2,0,0,153473,"south band 28.08 um, strip 1137.5 x 189.5 (6.0:1); routed in one call; flat func +5.5, shift +61.3, hold +7.2; sign-off timer func SS -2.2 (cfg_out_tready)"
hds_top_11,832745b,hds_top,final,10.1,0.0,7.8,0,0,153596,"as 11c with a 10 ps setup margin in the routed rounds; flat func +13.8, shift +64.0, hold +7.8"
hds_top_12,4efb0a2,hds_top,final,8.2,0.0,7.2,0,0,153328,"M8 and M9 2.0 um at 10 um pitch, four rows of bumps; flat func +14.4, shift +85.4, hold +7.2; own drop check 0.62% at a partition, 0.71% at a top cell"
hds_top_13,cafcb58,hds_top,final,7.7,0.0,8.0,0,0,153204,"cfg_in_tready held low through the clear; flat func +7.8, shift +48.0, hold +8.0; SLVT 12.1%"
hds_top_14,2d3dbf1,hds_top,final,7.6,0.0,8.0,0,0,153204,"run 13 with decap cells ahead of the fillers: 0.36 M fill instances in place of 1.69 M, sign-off database 171 MB in place of 466 MB; flat func +8.0, shift +45.6, hold +8.0"
hds_top_15,5576fd7,hds_top,final,10.0,0.0,6.0,0,0,153240,"each SRAM clock pin on a BUFx4 leaf of its own: 0 of 12,674 clock pins over 60 ps at TT (54 on run 14), worst 28.2 ps; flat func +10.8, shift +36.3, hold +6.0; whole sign-off run at 88ed805: SIGNOFF OPEN on size and ir only, setup +11.1, hold +5.9 at FF"
hds_port_10,2e39657,hds_port,signoff,10.2,0.0,9.2,0,0,,"record rings per bank and the release hold, die 235.8 x 150.7; full sign-off with --record at 52318ab: PASS, 28 passed; func SS +87.1 ps, IR 0.32%, 79.1 mW, SLVT 2.1%"
hds_top_16a,f6c5606,hds_top,final,-17.8,-1214.9,4.5,0,0,,"flow of run 15 on the wider partition: configuration slices under partition 0, flat func -23.8 ps at u_cfg_out_slice.out_data"
hds_top_16b,77aba7c,hds_top,final,9.5,0.0,0.1,0,0,,"slices held beside the west pins in global placement; flat func +8.6, shift hold at FF -0.7 (cfg_in_tdata into the input slice)"
hds_top_16c,52318ab,hds_top,final,8.0,0.0,4.0,0,0,,"routed rounds keep 5 ps of hold; flat hold +3.1; whole sign-off failed hold shift FF -1.65 ps on the same path, stopped after routing"
hds_top_16,fac712b,hds_top,signoff,8.9,0.0,11.7,0,0,156544,"configuration slices held beside the west pins, routed rounds keep 12 ps of hold; strip 1157.7 x 189.5; flat func +7.6, shift +20.5, hold +9.6; whole sign-off: SIGNOFF OPEN on size and ir only, 373.2 mW, slew 27.4 ps"
hds_port_11,c16b381,hds_port,signoff,10.0,0.0,8.9,0,0,,"record lines alternate between a pair's rings, patient first cycle, wanted-bank rule in open pairs; die 236.0 x 150.7; full sign-off with --record at 515d834: PASS, 28 passed; func SS +35.3 ps, IR 0.28%, 79.2 mW, SLVT 2.8%"
hds_top_17a,c16b381,hds_top,final,5.9,0.0,14.5,0,0,,"top against hds_port run 11 with the flow of run 16; flat func/capture/mbist SS -0.97 ps (cfg_in_tdata[51] into the input slice, 7 hold buffers), shift +21.1, hold FF +9.0"
hds_top_17b,c16b381,hds_top,final,8.6,0.0,,0,0,,"routed rounds end with a sizing-only setup round at 10 ps; flat func SS -0.61 ps on the same path"
hds_top_17,a3775d1,hds_top,signoff,16.3,0.0,14.3,0,0,,"routed rounds end with a sizing-only setup round at 20 ps; strip 1157.9 x 189.5; flat func +5.6, shift +30.8, hold +9.0; whole sign-off at 5b34deb: SIGNOFF OPEN on size and ir only, 373.7 mW, slew 28.9 ps"
hds_port_12,2bb39db,hds_port,signoff,14.9,0.0,9.9,0,0,,"record line patient while three cycles are left before the next line can be formed (two while both header rings have room), payload read-back ahead of the W reads; die 236.2 x 150.7; full sign-off with --record at 05c514b: PASS, 28 passed; func SS +63.1 ps, IR VDD 0.28% VSS 0.70%, 79.3 mW, SLVT 3.8%"
hds_top_18,a211b71,hds_top,signoff,14.8,0.0,12.5,0,0,,"top against hds_port run 12 with the flow of run 17; strip 1158.1 x 189.5; flat func +2.0, shift +62.3, hold FF +9.4; whole sign-off at a211b71: SIGNOFF OPEN on size and ir only, 373.8 mW, slew 29.0 ps"
