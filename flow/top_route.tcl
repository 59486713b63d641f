set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
stage_hook top_route
open_stage 7_shift
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# global route
# M8 and M9 carry the supply mesh only, so signals and clocks stay at or below M7.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/8_global_route_congestion.rpt

# repair on global routes
# The scan enable nets are constant in func, so their electrical repair runs without the case analysis.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
read_sdc $::env(SDC)
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/8_global_route_incremental.rpt
check_placement
save_stage 8_global_route

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# detailed route
# A call that ends with violations left is followed by further calls, each going on from the wires of the last,
# up to route_calls in all. The stage's checks then judge what is left.
proc route_violations {report} {
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $file
  }
  return $count
}
for {set call 1} {$call <= $route_calls} {incr call} {
  file delete -force $results/9_route_drc.rpt
  detailed_route -output_drc $results/9_route_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  set left [route_violations $results/9_route_drc.rpt]
  puts "top_route: detailed route call $call leaves $left violations"
  if {$left == 0} {
    break
  }
}

save_stage 9_route
