source [file join [file dirname [info script]] read.tcl]
read_db $::env(PREVIOUS_DB)
source [file join [file dirname [info script]] rc.tcl]
set mode $::env(MODE)
read_sdc [dict get $mode_sdc $mode]
estimate_parasitics -placement

set report [open $build/timing_$mode.rpt w]
puts $report [format "mode %s corner slow wns %.1f tns %.1f hold_wns %.1f" $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
report_checks -path_delay max -group_path_count 5 > $build/paths_$mode.rpt
report_checks -path_delay min -group_path_count 5 >> $build/paths_$mode.rpt
