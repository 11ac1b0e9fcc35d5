source [file join [file dirname [info script]] read.tcl]
read_db $::env(PREVIOUS_DB)
source [file join [file dirname [info script]] rc.tcl]
read_sdc [dict get $mode_sdc $flow_mode]
source $::env(DESIGN_DIR)/scan.tcl

# first placement for chain order, then again with the chains in
global_placement -density $place_density
scan_stitch_chains
global_connect
global_placement -density $place_density -timing_driven
source $::env(DESIGN_DIR)/spares.tcl
global_connect
detailed_placement

write_db $build/gplace.odb
write_def $build/gplace.def
write_verilog $build/gplace.v
