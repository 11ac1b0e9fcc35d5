source [file join [file dirname [info script]] read.tcl]
read_db $::env(PREVIOUS_DB)

write_db $build/lmus.odb
write_def $build/lmus.def
# fill and taps stay out of the netlist
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build/lmus.v
