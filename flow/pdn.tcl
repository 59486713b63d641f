source [file join [file dirname [info script]] setup.tcl]
stage_hook pdn
open_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails, M5 and M6 straps
if {$design eq "hds_port"} {
  define_pdn_grid -name core -pins M6
} else {
  define_pdn_grid -name core
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the top's mesh above M6, and its joints to the partitions
if {$design eq "hds_top"} {
  source [file join [file dirname [info script]] top_pdn.tcl]
}

# macro supply pins on M4 meet the M5 straps
define_pdn_grid -name macros -macro -cells $macro_masters -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# The top has no supply pins because the bumps feed its M9 straps.
if {$design eq "hds_port"} {
  check_power_grid -net VDD -floorplanning
  check_power_grid -net VSS -floorplanning
} else {
  check_power_grid -net VDD -floorplanning -dont_require_terminals
  check_power_grid -net VSS -floorplanning -dont_require_terminals
}

save_stage 2_pdn
