name,figure,value
hds_port,bench_beats_per_cycle,1
hds_port,cell_area_um2,10838
hds_port,core_area_um2,34754.3
hds_port,die_area_um2,35585.3
hds_port,excepted_endpoints,192
hds_port,exceptions,17
hds_port,hold_slack_ns,0.009857
hds_port,multicycles,19
hds_port,period_ns,1
hds_port,power_mw,79.3151
hds_port,setup_slack_ns,0.014861
hds_port,synth_cells,63811
hds_port,timed_endpoints,125546
hds_port,wire_length_um,684947
hds_top,bench_beats_per_cycle,1
hds_top,cell_area_um2,9568.61
hds_top,core_area_um2,213700
hds_top,die_area_um2,219503
hds_top,excepted_endpoints,3396
hds_top,exceptions,33
hds_top,hold_slack_ns,0.012537
hds_top,max_delays_ns,11
hds_top,multicycles,19
hds_top,period_ns,1
hds_top,power_mw,373.767
hds_top,setup_slack_ns,0.014769
hds_top,synth_cells,45792
hds_top,timed_endpoints,117238
hds_top,wire_length_um,1.07275e+06
