source [file join [file dirname [info script]] read.tcl]
read_db $::env(PREVIOUS_DB)
source [file join [file dirname [info script]] rc.tcl]
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $flow_mode]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(DESIGN_DIR)/clock.tcl

# global route
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/congestion.rpt -verbose

# repair on the global routes, at both corners
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
memory_hold_margin $macro_hold_margin
crossing_hold_margin $bridge_hold_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
memory_hold_margin 0
crossing_hold_margin 0
# hold buffers on nets to several memories can break the slew limit once extracted, and the scan enable's tree
# switches in test, though case analysis holds it in both modes
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# detailed routing only on a route without overflow and with setup nearly met
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "route: after global route wns %.1f hold_wns %.1f" $worst $hold_worst]
if {$worst < -$route_slack_floor} {
    error "route: setup misses by [format %.1f $worst] ps on the global routes, more than detailed routing can make up"
}
write_db $build/global_route.odb

detailed_route -output_drc $build/drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/route.odb
write_def $build/route.def
write_verilog $build/route.v
