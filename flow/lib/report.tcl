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
            set arrival [get_property $pin arrival_max_rise]
            # an unused spare flop sits behind a clock gate that is held off, so no edge reaches it
            if {(![string is double -strict $arrival] || $arrival < -1e30) && [string match ${spare_prefix}_* [get_full_name [get_cells -of_objects $pin]]]} continue
            lappend arrivals $arrival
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

# limiting paths of the final database: the crossings both ways and each port group, in and out
if {$stage eq "final" && $mode eq "func"} {
    set delay [expr {$corner eq "slow" ? "max" : "min"}]
    set limits $build/limiting_${mode}_$corner.rpt
    close [open $limits w]
    proc heading {file text} {
        set channel [open $file a]
        puts $channel "\n$text"
        close $channel
    }
    foreach {from to} {clk_cfg clk_core clk_core clk_cfg} {
        heading $limits "crossing $from to $to"
        report_checks -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] -fields {fanout cap slew} >> $limits
    }
    set groups [dict create \
        gram [list [get_ports {gram_valid gram_data[*] gram_last}] [get_ports gram_ready]] \
        command [list [get_ports {cmd_valid cmd_data[*] res_ready}] [get_ports {cmd_ready res_valid res_data[*] res_last}]] \
        axi [list [get_ports axi_* -filter "direction == input"] [get_ports axi_* -filter "direction == output"]]]
    dict for {group ports} $groups {
        lassign $ports inputs outputs
        heading $limits "port group $group, inputs"
        report_checks -path_delay $delay -from $inputs -fields {fanout cap slew} >> $limits
        heading $limits "port group $group, outputs"
        report_checks -path_delay $delay -to $outputs -fields {fanout cap slew} >> $limits
    }
}
