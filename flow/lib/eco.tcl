source [file join [file dirname [info script]] read.tcl]
read_db $::env(PREVIOUS_DB)
source [file join [file dirname [info script]] rc.tcl]
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $flow_mode]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(DESIGN_DIR)/clock.tcl
source $::env(DESIGN_DIR)/eco.tcl

proc extract_routed {} {
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $::build/eco.spef
    read_spef $::build/eco.spef
}

# setup and hold per corner, hold again with the scan enable free for the shift paths, and the electrical limits
proc violations {label} {
    set found {}
    set line "eco: $label"
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        append line [format " %s setup %.1f hold %.1f" $corner $setup $hold]
        if {$setup < 0} { lappend found setup }
        if {$hold < 0} { lappend found hold }
    }
    unset_case_analysis [get_ports scan_en]
    foreach corner $::corners {
        set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
        append line [format " %s shift_hold %.1f" $corner $hold]
        if {$hold < 0} { lappend found hold }
    }
    # the scan enable's tree switches in test, though case analysis holds it in both modes
    foreach {limit count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                              fanout [sta::max_fanout_violation_count]] {
        append line " $limit $count"
        if {$count > 0} { lappend found electrical }
    }
    set_case_analysis 0 [get_ports scan_en]
    puts $line
    lsort -unique $found
}

# master and location of every cell but fill
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[lsearch -glob $::fill_cells $master] >= 0} continue
        dict set state [$inst getName] [list $master {*}[$inst getLocation]]
    }
    return $state
}

extract_routed
set found [violations "routed"]
if {![llength $found]} {
    puts "eco: no violation at either corner, the routed database passes unchanged"
    write_db $build/eco.odb
    write_def $build/eco.def
    write_verilog $build/eco.v
    exit
}
puts "eco: repairing [join $found {, }]"

# repairs on the extracted parasitics, new nets estimated from their placement
set before [cell_state]
remove_fillers
global_route -start_incremental
if {"electrical" in $found} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    set_case_analysis 0 [get_ports scan_en]
}
if {"setup" in $found} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {"hold" in $found} {
    memory_hold_margin $eco_macro_hold_margin
    repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
    set_case_analysis 0 [get_ports scan_en]
    memory_hold_margin 0
}
# the block's own fixes, where it has any
if {[llength [info procs eco_fixes]]} {
    eco_fixes
}

# only new and resized cells move; every other cell, the sliced registers among them, stays where it is
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set removed [llength [lmap name [dict keys $before] { if {[$block findInst $name] ne "NULL"} continue; set name }]]
puts "eco: [llength $changed] cells new or resized, $removed removed"

# wires of the nets on changed cells go, the router redoes only those
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

# what the repair left
extract_routed
set left [violations "after repair"]
set after [cell_state]
set moved 0
dict for {name state} $after {
    set master [lindex $state 0]
    if {![dict exists $before $name]} {
        puts "eco: added $name $master"
    } elseif {[lindex [dict get $before $name] 0] ne $master} {
        puts "eco: resized $name [lindex [dict get $before $name] 0] to $master"
    } elseif {[lrange [dict get $before $name] 1 2] ne [lrange $state 1 2]} {
        incr moved
    }
}
puts "eco: $moved cells moved that were neither new nor resized"
if {[llength $left]} {
    error "eco: [join $left {, }] still violated after the repair"
}

write_db $build/eco.odb
write_def $build/eco.def
write_verilog $build/eco.v
