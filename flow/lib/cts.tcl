source [file join [file dirname [info script]] read.tcl]
read_db $::env(PREVIOUS_DB)
source [file join [file dirname [info script]] rc.tcl]
read_sdc [dict get $mode_sdc $flow_mode]
source $::env(DESIGN_DIR)/clock.tcl
source $::env(DESIGN_DIR)/scan.tcl
set block [ord::get_db_block]

# tree from the southwest pins, memories off
set detached [detach_macro_clocks]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none {*}$clock_leaf_options \
    {*}$clock_tree_options
attach_macro_clocks $detached clk_core

# chains again in the order of the tree's leaves
scan_restitch_by_leaf

# the port registers' gates ahead
advance_port_gates $early_port_inputs $port_gate_levels_ahead

# double spacing on the trunk
# the kit's width tables have no double width on M2 to M7 (M4 steps from 0.024 to 0.12 um), and the router writes a
# wider rule as a taper without its spacing, so the rule widens the spacing alone
create_ndr -name $clock_root_rule -spacing {*2}
set root_nets [concat [clock_root_nets clk_core] [clock_root_nets clk_cfg]]
foreach net $root_nets { assign_ndr -ndr $clock_root_rule -net [$net getName] }
puts "clock: rule $clock_root_rule on [llength $root_nets] root nets"

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $flow_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_crossing $crossing_registers $clock_delay_cell 15.0
detailed_placement

# setup and hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
set before [llength [$block getInsts]]
memory_hold_margin $macro_hold_margin
crossing_hold_margin $bridge_hold_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
puts "clock: [expr {[llength [$block getInsts]] - $before}] cells added by hold repair in func"

# shift paths with the scan enable free, so that every chain step is timed at both edges
set before [llength [$block getInsts]]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
memory_hold_margin 0
crossing_hold_margin 0
puts "clock: [expr {[llength [$block getInsts]] - $before}] cells added by hold repair for shift"
# the scan enable's tree switches in test, though case analysis holds it in both modes
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

write_db $build/cts.odb
write_def $build/cts.def
write_verilog $build/cts.v
