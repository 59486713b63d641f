# outside drivers and loads
# A timing view would count the driving cell into every arc, so a session that writes views sets
# port_drivers to 0 before it reads this file.
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# cells with a typical view only
# The kit's SRAM views are typical only, so their arcs get 10% either way in place of the 5% of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]
set test_outside [at_mean_arrival tck]

# ingress (north)
set ingress_inputs [get_ports {rx*_tdata[*] rx*_tkeep[*] rx*_tlast rx*_tvalid rx*_tuser_queue[*] rx*_tuser_hdr_len[*]}]
set_input_delay {*}$outside -max 400 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 400 [get_ports rx*_tready]
set_output_delay {*}$outside -min 0 [get_ports rx*_tready]

# write ports and completion port (south)
set write_inputs [get_ports {wr*_awready wr*_wready wr*_bvalid wr*_bresp[*] cq_awready cq_wready cq_bvalid cq_bresp[*]}]
set write_outputs [get_ports {wr*_awvalid wr*_awaddr[*] wr*_awlen[*] wr*_wvalid wr*_wdata[*] wr*_wstrb[*] wr*_wlast wr*_bready cq_awvalid cq_awaddr[*] cq_wvalid cq_wdata[*] cq_wstrb[*] cq_wlast cq_bready}]
set_input_delay {*}$outside -max 500 $write_inputs
set_input_delay {*}$outside -min 0 $write_inputs
set_output_delay {*}$outside -max 500 $write_outputs
set_output_delay {*}$outside -min 0 $write_outputs

# configuration (west)
set configuration_inputs [get_ports {cfg_in_tdata[*] cfg_in_tvalid cfg_in_tlast cfg_out_tready}]
set configuration_outputs [get_ports {cfg_in_tready cfg_out_tdata[*] cfg_out_tvalid cfg_out_tlast}]
set_input_delay {*}$outside -max 550 $configuration_inputs
set_input_delay {*}$outside -min 0 $configuration_inputs
set_output_delay {*}$outside -max 550 $configuration_outputs
set_output_delay {*}$outside -min 0 $configuration_outputs

# scan (west)
set_input_delay {*}$outside -max $scan_in_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_out_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# test access (west)
set_input_delay {*}$test_outside -max 16000 [get_ports {tdi tms}]
set_input_delay {*}$test_outside -min 0 [get_ports {tdi tms}]
set_output_delay {*}$test_outside -max 16000 [get_ports tdo]
set_output_delay {*}$test_outside -min 0 [get_ports tdo]

# asynchronous resets
# The input delay of 0 only gives the bound below a start, since a path with no arrival is not timed at all.
# It has no reference pin, because the bound ignores clock latency and a reference pin would add it back.
set_input_delay 0 -clock $clock_name [get_ports rst_n]
# rst_n only enters the two-flop synchronizer beside its pin, so it is bounded to one clk period, not timed.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
# the synchronizer's first stage has no hold requirement against an asynchronous input
set_false_path -hold -from [get_ports rst_n]

# test clock crossings
# tck is asynchronous to the core clock. The run request, the done flag and the TAP's synchronized done cross
# through two-flop synchronizers and the results are read only after the synchronized done, so each crossing is
# bounded to one period of its destination clock and not timed against the source edge.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks tck] -to [get_clocks $clock_name]
# a synchronized crossing has no hold requirement against the source clock
set_false_path -hold -from [get_clocks tck] -to [get_clocks $clock_name]
# results and done into the test clock domain, bounded as above
set_max_delay -ignore_clock_latency 1000 -from [get_clocks $clock_name] -to [get_clocks tck]
# held results and a synchronized done have no hold requirement against the core clock
set_false_path -hold -from [get_clocks $clock_name] -to [get_clocks tck]
