# Static drop of one supply net of the top, with each partition's current drawn along its supply pins.
# Run by scripts/ir_spread.py, which writes the data file that IR_DATA names; see there for the reason.
# It runs in openroad from the routed DEF, because the router's own shell sets no instance power.

source $::env(IR_DATA)

foreach lef $::ir::lefs {
  read_lef $lef
}
read_def $::ir::def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $::ir::net]
if {$net eq "NULL" || $net eq ""} {
  puts "IR-ERROR: no net $::ir::net in $::ir::def"
  exit 1
}

# Sheet and cut resistances of the kit: the platform's per-micron wire values at each layer's minimum width.
# The kit gives M8 and M9 none; they take M7's sheet value, higher than the extraction rules give them.
set ohms [dict create]
set handle [open $::ir::rc_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    set layer [$tech findLayer $name]
    dict set ohms $name [expr {$value * 1000.0 * [$layer getWidth] / double($dbu)}]
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    dict set ohms $name [expr {$value * 1000.0}]
  }
}
close $handle
foreach {name from} {M8 M7 M9 M7 V9 V8} {
  if {![dict exists $ohms $name] && [dict exists $ohms $from]} {
    dict set ohms $name [dict get $ohms $from]
  }
}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  if {![dict exists $ohms $name]} {
    puts "IR-ERROR: no resistance for $name in $::ir::rc_file"
    exit 1
  }
  [$tech findLayer $name] setResistance [dict get $ohms $name]
  puts [format "IR-LAYER %s %.4f" $name [dict get $ohms $name]]
}

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $::ir::volts
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# Each partition's pins on this net become wires of the net, and sinks spaced along them share its power.
set sink_master [[ord::get_db] findMaster $::ir::sink_master]
set sink_w [$sink_master getWidth]
set sink_h [$sink_master getHeight]
set step [expr {round($::ir::step * $dbu)}]
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::ir::partition} {
    continue
  }
  incr partitions
  set iterm [$inst findITerm $::ir::net]
  lassign [$inst getOrigin] ox oy
  set orient [$inst getOrient]
  set bbox [$inst getBBox]
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set xs [list [$box xMin] [$box xMax]]
      set ys [list [$box yMin] [$box yMax]]
      switch -- $orient {
        R0 { }
        MX { set ys [list [expr {-[lindex $ys 0]}] [expr {-[lindex $ys 1]}]] }
        MY { set xs [list [expr {-[lindex $xs 0]}] [expr {-[lindex $xs 1]}]] }
        R180 {
          set xs [list [expr {-[lindex $xs 0]}] [expr {-[lindex $xs 1]}]]
          set ys [list [expr {-[lindex $ys 0]}] [expr {-[lindex $ys 1]}]]
        }
        default {
          puts "IR-ERROR: [$inst getName] has orientation $orient"
          exit 1
        }
      }
      set x1 [expr {$ox + min([lindex $xs 0], [lindex $xs 1])}]
      set x2 [expr {$ox + max([lindex $xs 0], [lindex $xs 1])}]
      set y1 [expr {$oy + min([lindex $ys 0], [lindex $ys 1])}]
      set y2 [expr {$oy + max([lindex $ys 0], [lindex $ys 1])}]
      if {$x1 < [$bbox xMin] || $x2 > [$bbox xMax] || $y1 < [$bbox yMin] || $y2 > [$bbox yMax]} {
        puts "IR-ERROR: a pin shape of [$inst getName] falls outside it"
        exit 1
      }
      lappend rects [list [$box getTechLayer] $x1 $y1 $x2 $y2]
    }
  }
  $iterm disconnect
  set wire [odb::dbSWire_create $net ROUTED]
  set sinks {}
  foreach item $rects {
    lassign $item layer x1 y1 x2 y2
    odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
    set horizontal [expr {($x2 - $x1) >= ($y2 - $y1)}]
    set length [expr {$horizontal ? $x2 - $x1 : $y2 - $y1}]
    set pieces [expr {max(1, $length / $step)}]
    for {set k 0} {$k < $pieces} {incr k} {
      set along [expr {($length * (2 * $k + 1)) / (2 * $pieces)}]
      if {$horizontal} {
        set cx [expr {$x1 + $along}]
        set cy [expr {($y1 + $y2) / 2}]
      } else {
        set cx [expr {($x1 + $x2) / 2}]
        set cy [expr {$y1 + $along}]
      }
      set sink [odb::dbInst_create $block $sink_master "ir_sink_[$inst getName]_[llength $sinks]"]
      $sink setLocation [expr {$cx - $sink_w / 2}] [expr {$cy - $sink_h / 2}]
      $sink setPlacementStatus FIRM
      [$sink findITerm $::ir::net] connect $net
      lappend sinks $sink
    }
  }
  set share [expr {$::ir::partition_w / [llength $sinks]}]
  foreach sink $sinks {
    psm::set_inst_power $sink [sta::cmd_scene] $share
  }
  puts [format "IR-PARTITION %s %d sinks of %.3e W" [$inst getName] [llength $sinks] $share]
}
if {$partitions == 0} {
  puts "IR-ERROR: no instance of $::ir::partition"
  exit 1
}

# the top's own cells
set names [dict create]
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] $inst
}
set missing 0
dict for {name watts} $::ir::watts {
  if {![dict exists $names $name]} {
    incr missing
    continue
  }
  psm::set_inst_power [dict get $names $name] [sta::cmd_scene] $watts
}
if {$missing > 0} {
  puts "IR-ERROR: $missing instances of the power list are not in $::ir::def"
  exit 1
}

# The bumps feed the net: one port of the net whose pin boxes are the feed points.
set port [odb::dbBTerm_create $net ir_bumps]
set pin [odb::dbBPin_create $port]
set half [expr {round($::ir::source_size * $dbu / 2.0)}]
foreach source $::ir::sources {
  lassign $source name x y
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  odb::dbBox_create $pin [$tech findLayer $name] [expr {$cx - $half}] [expr {$cy - $half}] \
    [expr {$cx + $half}] [expr {$cy + $half}]
}
$pin setPlacementStatus FIRM

analyze_power_grid -net $::ir::net -voltage_file $::ir::voltage_file
puts "IR-DONE"
