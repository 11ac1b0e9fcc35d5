source [file join [file dirname [info script]] read.tcl]
read_db $::env(PREVIOUS_DB)
source [file join [file dirname [info script]] rc.tcl]
set mode $::env(MODE)
set corner [lindex $corners 0]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]

# behind the tree the budgets follow the clock arrival
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc [dict get $mode_sdc $mode]
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}
if {$stage in {route eco final}} {
    extract_parasitics -ext_model_file $rc_rules
    write_spef $build/${mode}_$corner.spef
    read_spef $build/${mode}_$corner.spef
} else {
    estimate_parasitics -placement
}

set scene [sta::find_scene $corner]
set line [format "mode %s corner %s wns %.1f tns %.1f hold_wns %.1f hold_tns %.1f" $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]

# insertion and skew over the registers, memories apart
if {$stage ne "place"} {
    foreach clock {clk_core clk_cfg} {
        set arrivals {}
        foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
            if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        set arrivals [lsort -real $arrivals]
        append line [format " %s_insertion %.1f %s_skew %.1f" $clock [lindex $arrivals end] $clock \
            [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
}

set report [open $build/timing_${mode}_$corner.rpt w]
puts $report $line
close $report
puts $line
report_checks -path_delay max -group_path_count 5 > $build/paths_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 5 >> $build/paths_${mode}_$corner.rpt
