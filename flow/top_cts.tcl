set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

# Tree options that only one layout tool takes come from its stage hook.
set clock_tree_options {}
stage_hook top_cts
open_stage 6_legalize

set block [ord::get_db_block]
set core [$block getCoreArea]

# a buffer at every switching port
buffer_ports $held_ports

# An asynchronous input reaches only its synchronizer's first flop, which buffer_ports counts as buffered. Each
# gets a port buffer of its own at its pin, so that no port meets a cell of the logic directly.
set dbu [$block getDbUnitsPerMicron]
foreach name $asynchronous_inputs {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set buffer [insert_buffer -buffer_cell $port_buffer_master -net [$net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name port_buffer_$name]
  set_dont_touch $buffer
  puts "top_cts: port buffer [get_full_name $buffer] at $name"
}

# root mux at the middle of the south edge
# Synthesis may flatten hds_clock_mux into one gate, so the root is found as the cell that reads both clk and scan_clk.
set clock_net [[$block findBTerm clk] getNet]
set scan_clock_net [[$block findBTerm scan_clk] getNet]
set root NULL
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  foreach input [$inst getITerms] {
    if {[$input getNet] eq $scan_clock_net} {
      set root $inst
    }
  }
}
if {$root eq "NULL"} {
  error "top_cts: no cell selects between clk and scan_clk"
}
set clock_pin [[$block findBTerm clk] getBBox]
set clock_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set root_master [$root getMaster]
$root setLocation [expr {$clock_x - [$root_master getWidth] / 2}] [expr {[$core yMin] + 2 * [$root_master getHeight]}]
$root setPlacementStatus PLACED

# scan clock from the west pin to the root mux
# scan_clk enters at the west end and runs half the strip to the root. Outside shift it is held by case analysis,
# so neither the tree nor the repairs see that wire, and it gets a buffer chain of its own along the south band.
set root_y [lindex [$root getLocation] 1]
set loads {}
foreach iterm [$root getITerms] {
  if {[$iterm getNet] eq $scan_clock_net} {
    lappend loads [$root getName]/[[$iterm getMTerm] getName]
  }
}
set loads [get_pins $loads]
set scan_pin [[$block findBTerm scan_clk] getBBox]
set step [ord::microns_to_dbu $scan_clock_buffer_distance]
set x [expr {$clock_x - $step}]
set chain {}
while {$x > [$core xMin] + $step / 2} {
  set buffer [insert_buffer -buffer_cell $scan_clock_buffer -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $root_y]] -buffer_name scan_clock_buffer -net_name scan_clock]
  lappend chain $buffer
  set loads [get_pins [get_full_name $buffer]/A]
  set x [expr {$x - $step}]
}
set entry_y [expr {([$scan_pin yMin] + [$scan_pin yMax]) / 2}]
lappend chain [insert_buffer -buffer_cell $scan_clock_buffer -load_pins $loads \
  -location [list [ord::dbu_to_microns [expr {[$core xMin] + $step / 20}]] [ord::dbu_to_microns $entry_y]] \
  -buffer_name scan_clock_buffer -net_name scan_clock]
set chain_nets [concat [get_nets -of_objects [get_pins -of_objects $chain -filter "direction == output"]] \
  [get_nets -of_objects [get_ports scan_clk]]]
set_dont_touch $chain
set_dont_touch $chain_nets

# The chain's nets are marked as clock nets, so that the router keeps them on the clock layers (M4 to M7).
foreach net $chain_nets {
  [$block findNet [get_full_name $net]] setSigType CLOCK
}
puts "top_cts: scan_clk reaches the root mux through [llength $chain] buffers"

# electrical repair before the tree
# scan_en and scan_mode are constant in every mode, so a repair under the mode's case analysis never sees their
# fanout. Their case analysis is lifted for the electrical repair and comes back with the SDC.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
detailed_placement
read_sdc $::env(SDC)
$root setPlacementStatus FIRM
puts "top_cts: root mux [$root getName] ([$root_master getName]) at [format %.2f [ord::dbu_to_microns [lindex [$root getLocation] 0]]] um"

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the registers. The
# partitions stay on the tree as sinks with the insertion delay of their timing view.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance {*}$clock_tree_options

# SRAM clock pins on the nearest register leaf
foreach {pin root_net} $sram_clocks {
  set inst [$pin getInst]
  set box [$inst getBBox]
  set pin_x [$box xMin]
  if {[$inst getOrient] eq "MY"} {
    set pin_x [$box xMax]
  }
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest NULL
  set best 1e18
  # only leaves of the macro's own clock count, never a gated branch such as the scan shadow's
  set leaf_pattern "clknet_*_[$root_net getName]"
  foreach other [$block getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    if {![string match $leaf_pattern [[[$other findITerm CLK] getNet] getName]]} {
      continue
    }
    lassign [$other getLocation] x y
    set reach [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$reach < $best} {
      set best $reach
      set nearest $other
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]

  # The SRAM gets a leaf buffer of its own beside its pin, driven by the register leaf's parent, so it keeps the
  # registers' depth. Joined to the register leaf itself, its pin and wire took three leaves past the slew limit.
  set leaf_buffer NULL
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  $pin connect $parent
  set offset [ord::microns_to_dbu $sram_clock_buffer_offset]
  set buffer_x [expr {[$inst getOrient] eq "MY" ? $pin_x + $offset : $pin_x - $offset}]
  set load [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/clk]
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $load \
    -location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name clkbuf_sram -net_name clknet_sram]
  set sram_net [$block findNet [get_full_name [get_nets -of_objects $load]]]
  $sram_net setSigType CLOCK
  puts "top_cts: [$inst getName] clocked from [get_full_name $buffer] on [$parent getName], beside [$leaf getName]\
    [format %.1f [ord::dbu_to_microns $best]] um away"
}
detailed_placement

# constraints against the built tree
# The port budgets count from the mean arrival at the registers, which the SDC finds only once the tree stands.
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# partitions aligned with the top's registers
# The tree builder balances a partition's clock pin against the longest insertion delay of its view, while the
# partition's registers sit near the middle of its shortest and longest. That left them about 30 ps ahead of the
# top's own registers, which flat timing charges to every port budget. Buffers at each partition's clock pin
# close the gap at the slow corner, to within half a buffer's delay.
proc view_insertion {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set insertion {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "top_cts: no ${kind}_clock_tree_path in $lib_file"
    }
    lappend insertion $value
  }
  expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}
}

proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "top_cts: no rising clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

set partition_insertion [view_insertion $::env(PARTITION_LIB)]
set register_mean [mean_clock_arrival clk slow]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hds_port"} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  set buffers 0
  set gap [expr {$register_mean - [rise_arrival $pin slow] - $partition_insertion}]
  while {$gap > $partition_clock_step / 2 && $buffers < 3} {
    set delay_buffer [insert_buffer -buffer_cell $partition_clock_buffer -load_pins $pin \
      -buffer_name partition_clock_delay -net_name partition_clock]
    set_dont_touch $delay_buffer
    set delay_net [get_nets -of_objects [get_pins [get_full_name $delay_buffer]/Y]]
    set_dont_touch $delay_net
    [$block findNet [get_full_name $delay_net]] setSigType CLOCK
    incr buffers
    estimate_parasitics -placement
    set gap [expr {$register_mean - [rise_arrival $pin slow] - $partition_insertion}]
  }
  puts [format "top_cts: %s clock pin behind %d buffers, %.1f ps short of the registers' mean of %.1f ps" \
    [$inst getName] $buffers $gap $register_mean]
}

report_clock_latency -clock clk -include_internal_latency -digits 1
report_clock_skew -clock clk -digits 1

# timing repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

save_stage 7_cts

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $results/7_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $results/7_cts_hold.rpt
report_design_area
