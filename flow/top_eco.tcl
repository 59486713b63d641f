set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

# one mode a session
# Each mode holds case analysis that the others lack, so the routed top is repaired once in each, in a session
# of its own, capture and shift first and func last.
set mode $::env(ECO_MODE)
set stages {capture {9_route 9_capture} shift {9_capture 9_shift} func {9_shift 9_func}}
lassign [dict get $stages $mode] input output
set ::env(SDC) [file join [file dirname $::env(SDC)] $mode.sdc]
stage_hook top_eco
open_stage $input

# timing on the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$input.spef
foreach corner $corners {
  read_spef -corner $corner $results/$input.spef
}
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# repair round
# Only the cells of failing paths change, and only their nets are routed again. The scan enable nets are
# constant in every mode, so their electrical repair runs without the case analysis.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
read_sdc $::env(SDC)
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
# The hold buffers take setup slack on paths that have both, such as the inputs into the configuration slice.
# A last setup round only sizes and swaps cells, so that no hold buffer is removed, and keeps the wider margin
# that flat timing needs on the input ports.
repair_timing -setup -setup_margin $eco_final_setup_margin -skip_buffer_removal -skip_buffering \
  -skip_gate_cloning
detailed_placement
global_route -end_incremental
detailed_route -output_drc $results/${output}_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
save_stage $output
