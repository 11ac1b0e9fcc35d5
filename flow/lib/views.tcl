source [file join [file dirname [info script]] read.tcl]
read_db $::env(PREVIOUS_DB)
source [file join [file dirname [info script]] rc.tcl]
set corner [lindex $corners 0]

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rc_rules
write_spef $build/lmus_$corner.spef
read_spef $build/lmus_$corner.spef
write_timing_model -library_name lmus_$corner -cell_name $design_top $build/lmus_$corner.lib

# abstract, netlist and parasitics once, with the slow corner
if {$corner eq "slow"} {
    file rename -force $build/lmus_$corner.spef $build/lmus.spef
    write_abstract_lef -bloat_occupied_layers $build/lmus.lef
    write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build/lmus.v
} else {
    file delete $build/lmus_$corner.spef
}
