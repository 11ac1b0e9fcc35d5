source [file join [file dirname [info script]] .. flow lib read.tcl]
read_db $::env(SLACK_DB)
source [file join [file dirname [info script]] .. flow lib rc.tcl]
set near_ps [expr {[info exists ::env(NEAR_PS)] ? $::env(NEAR_PS) : 50}]

if {[info exists ::env(CLOCK_TREE_BUILT)]} { set ::clock_tree_built 1 }
read_sdc [dict get $mode_sdc func]
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# unit of an instance: its top-level instance, the lanes by number
proc unit_of {name} {
    if {[regexp {^(g_lane\[\d+\]|g_bank\[\d+\]|u_\w+)[./]} $name -> unit]} { return $unit }
    return top
}

# register name without its bit index, the synthesis suffix and the indices of generate blocks, for the step's stages
proc register_of {name} {
    regsub {\$.*$} $name {} name
    regsub {\[\d+\]$} $name {} name
    regsub {\[\d+\]$} $name {} name
    regsub -all {\[\d+\]} $name {[*]} name
    return $name
}

set units {}
set registers {}
proc note {table key slack} {
    upvar $table rows
    if {![dict exists $rows $key]} { dict set rows $key [list 0 0 1e9] }
    lassign [dict get $rows $key] failing near worst
    if {$slack < 0} { incr failing }
    if {$slack < $::near_ps} { incr near }
    dict set rows $key [list $failing $near [expr {min($worst, $slack)}]]
}

# register and memory data pins, clock-gate enables, output ports
set endpoints 0
foreach pin [all_registers -edge_triggered -data_pins] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set kind register
    if {[string match fakeram* $master]} { set kind memory }
    if {[string match ICG* $master]} { set kind gate }
    note units "[unit_of $name] $kind" $slack
    if {$kind eq "register"} { note registers [register_of $name] $slack }
    incr endpoints
}
foreach port [all_outputs] {
    set slack [get_property $port slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    note units "port output" $slack
    incr endpoints
}

puts "slack-by-unit: $endpoints endpoints of func at [lindex $corners 0], failing below 0 ps and near below $near_ps ps"
puts [format "%-24s %-9s %8s %8s %10s" unit endpoint failing near "worst ps"]
foreach key [lsort [dict keys $units]] {
    lassign [dict get $units $key] failing near worst
    puts [format "%-24s %-9s %8d %8d %10.1f" {*}$key $failing $near $worst]
}
puts ""
puts [format "%-48s %8s %8s %10s" register failing near "worst ps"]
foreach key [lsort [dict keys $registers]] {
    lassign [dict get $registers $key] failing near worst
    if {[regexp {^(u_pivot|g_lane|u_regfile|u_seq)} $key]} {
        puts [format "%-48s %8d %8d %10.1f" $key $failing $near $worst]
    }
}
