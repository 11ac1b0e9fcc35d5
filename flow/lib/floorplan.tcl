source [file join [file dirname [info script]] read.tcl]
read_verilog $::env(NETLIST)
link_design $design_top
read_sdc [dict get $mode_sdc $flow_mode]

source $::env(DESIGN_DIR)/floorplan.tcl
source [file join [file dirname [info script]] rc.tcl]
source $::env(DESIGN_DIR)/scan.tcl
scan_swap_flops
source $::env(DESIGN_DIR)/slices.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
write_verilog $build/floorplan.v
