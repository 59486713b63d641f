# floorplan
set north_band 6.0
set south_band 28.08
set west_end 180.0
set channel 8.0
set macro_halo 2.0
set column_rows_min 15.12
# The partitions stand at multiples of 1.728 um from the core edge. A margin of 2.16 um is a multiple of both
# the row height and the M5 pitch, so their pins stay on the top's tracks.
set core_margin 2.16
set macro_masters {fakeram7_64x256 fakeram7_256x32}
set partition_master hds_port

# rows and taps
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pins_north {rx*}
set pins_south {wr* cq_* clk rst_n}
set pins_west {cfg_* tck tms tdi tdo trst_n scan_*}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing
set min_routing_layer M2
set max_routing_layer M7
set max_supply_layer M9

# scan
set scan_chains 8
set scan_port_offset 64
set scan_lockup_master {}
set scan_balance 0.02
set asynchronous_inputs {rst_n}

# placement
set place_density 0.55
# The configuration slices sit between the west pins and the router under the partitions. Each ready input of
# theirs has a 550 ps outside budget and enables all 65 data flops, so the slices are held at the pins.
set pin_slices {u_cfg_in_slice cfg_in_* u_cfg_out_slice cfg_out_*}
set slice_offset 1.0
set slice_column_width 1.62
set slice_column_rows 16

# clock tree
# Clock wires are estimated on M5, the middle of the clock's routing layers (M4 to M7).
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_buffer_distance 100
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_clock_buffer_offset 3.0
set scan_clock_buffer BUFx12f_ASAP7_75t_L
set partition_clock_buffer BUFx4_ASAP7_75t_L
set partition_clock_step 20
set scan_clock_buffer_distance 100

# timing repair
set setup_margin 10
set hold_margin 5
# the routed rounds keep a few ps in hand for the sign-off timer's own extraction
set eco_setup_margin 10
set eco_hold_margin 12
# Flat timing reads the input ports' budgets from the partitions' own clock arrivals, and then reads the
# paths into the configuration slice up to 10 ps below the routed rounds.
set eco_final_setup_margin 20

# global and detailed route
set min_clock_routing_layer M4
set layer_adjustments {M2 0.50 M3 0.30 M4 0.25 M5 0.20 M6 0.20 M7 0.20}
set route_iterations 64
set route_calls 3

# finish
set filler_masters {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# port buffers
# The clocks, the test reset and the test controls that case analysis holds keep their own wiring.
set port_buffer_master BUFx4_ASAP7_75t_R
set held_ports {clk scan_clk tck trst_n scan_en scan_mode}
