# One mode a session, so that each file holds the constraints of its own mode alone.
set mode $::env(MODE)
source [file join [file dirname [info script]] setup.tcl]
stage_hook sdc
open_stage 10_final

# port budgets against the built tree and the extracted wires
read_spef $results/10_final.spef
set clock_tree_built 1
read_sdc $::env(SDC)

file mkdir $results/sdc
write_sdc $results/sdc/$mode.sdc
