source [file join [file dirname [info script]] read.tcl]
read_db $::env(PREVIOUS_DB)
source [file join [file dirname [info script]] rc.tcl]
read_sdc [dict get $mode_sdc $flow_mode]

# a buffer at every port that switches, as the sign-off's electrical check asks
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
