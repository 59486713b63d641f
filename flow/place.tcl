source [file join [file dirname [info script]] setup.tcl]
stage_hook place
open_stage 3_scan_swap

proc elapsed {start} {
  format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]
}

# slices held beside their pins
# A register slice between a set of pins and logic far inside follows that logic, and an input with a large
# outside budget then crosses the whole distance before it fans out. The flops of each slice named in the
# settings are held in a block beside the mean of its pins during global placement, so that the slice's logic
# settles there too, and are released for legalization.
set held_slices {}
if {[info exists pin_slices]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set column_width [ord::microns_to_dbu $slice_column_width]
  set x [expr {[$core xMin] + [ord::microns_to_dbu $slice_offset]}]
  foreach {prefix pins} $pin_slices {
    set pin_ys {}
    foreach bterm [$block getBTerms] {
      if {[string match $pins [$bterm getName]]} {
        lappend pin_ys [lindex [$bterm getFirstPinLocation] 2]
      }
    }
    set flops {}
    foreach inst [$block getInsts] {
      if {[string match "$prefix.*" [$inst getName]]} {
        lappend flops $inst
      }
    }
    if {$pin_ys eq {} || $flops eq {}} {
      error "place: slice $prefix or its pins $pins not found"
    }
    set mean_y [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]
    set bottom [expr {$mean_y - $slice_column_rows * $row_height / 2}]
    set bottom [expr {max([$core yMin], min($bottom, [$core yMax] - $slice_column_rows * $row_height))}]
    set bottom [expr {[$core yMin] + round(double($bottom - [$core yMin]) / $row_height) * $row_height}]
    set index 0
    foreach inst $flops {
      set column [expr {$index / $slice_column_rows}]
      set row [expr {$index % $slice_column_rows}]
      $inst setLocation [expr {$x + $column * $column_width}] [expr {$bottom + $row * $row_height}]
      $inst setPlacementStatus FIRM
      lappend held_slices $inst
      incr index
    }
    set x [expr {$x + ($column + 1) * $column_width}]
    puts "place: $prefix holds [llength $flops] flops beside its pins"
  }
}

# global placement
set start [clock milliseconds]
global_placement -timing_driven -density $place_density
puts "place: global placement [elapsed $start] s"
foreach inst $held_slices {
  $inst setPlacementStatus PLACED
}
save_stage 4_global_place

# scan chains by location
source $flow_dir/scan_stitch.tcl
save_stage 5_scan_stitch

# legalization
set start [clock milliseconds]
detailed_placement
check_placement
puts "place: legalization [elapsed $start] s"
save_stage 6_legalize
write_verilog $results/scan.v

# macros fixed inside the core, every supply pin on its net
set block [ord::get_db_block]
set core [$block getCoreArea]
set floating 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "place: macro [$inst getName] is not fixed inside the core"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "place: $floating supply pins are not connected"
}

# constraints cover every endpoint
check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks > $results/6_legalize_check_setup.rpt
set report [open $results/6_legalize_check_setup.rpt]
set findings [string trim [read $report]]
close $report
if {$findings ne ""} {
  puts $findings
  error "place: the constraints leave paths open, see $results/6_legalize_check_setup.rpt"
}

# setup timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format end > $results/6_legalize_setup.rpt
report_design_area
