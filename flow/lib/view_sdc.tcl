source [file join [file dirname [info script]] read.tcl]
read_db $::env(PREVIOUS_DB)
source [file join [file dirname [info script]] rc.tcl]
set mode $::env(MODE)
set source_sdc [dict get $mode_sdc $mode]

# the constraints as whole commands, comments and blank lines kept as they stand
proc read_commands {file} {
    set channel [open $file]
    set commands {}
    set pending ""
    foreach line [split [read $channel] \n] {
        append pending $line
        if {[info complete $pending]} {
            lappend commands $pending
            set pending ""
        } else {
            append pending \n
        }
    }
    close $channel
    if {$pending ne ""} { error "view_sdc: $file ends inside a command" }
    if {[lindex $commands end] eq ""} { set commands [lrange $commands 0 end-1] }
    return $commands
}

# every port delay that counts from a clock's mean arrival becomes a plain delay: an input delay adds the mean to
# the budget and an output delay takes it off, so both keep their budget from the mean arrival at the registers; the
# late mean serves -max and the early mean -min, as a reference pin's arrival would
proc resolve {commands means notes keep_drivers} {
    set clock_of {}
    set values {}
    set lines {}
    foreach command $commands {
        set text [string trim $command]
        if {[regexp {^set\s+(\w+)\s+(\$::env\(\w+\)|\[expr\s+\{[^\[\]]*\}\])$} $text -> name value]} {
            dict set values $name [dict with values { subst $value }]
            lappend lines "set $name [dict get $values $name]"
            continue
        }
        if {[regexp {^source\s+(\S+)$} $text -> file]} {
            if {[file tail $file] ne "sdc.tcl"} { error "view_sdc: $file would not travel with the view" }
            lappend lines {*}$notes "set_propagated_clock \[all_clocks\]"
            continue
        }
        if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> name clock]} {
            dict set clock_of $name $clock
            continue
        }
        if {[regexp {^set_driving_cell\s} $text] && !$keep_drivers} continue
        if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[0-9.]+|\$\w+)\s+(.+)$} $text \
                -> command name side budget objects] && [dict exists $clock_of $name]} {
            set clock [dict get $clock_of $name]
            if {[string index $budget 0] eq "\$"} {
                set budget [dict get $values [string range $budget 1 end]]
            }
            set mean 0.0
            if {[dict exists $means $clock]} {
                set mean [lindex [dict get $means $clock] [expr {$side eq "-max" ? 1 : 0}]]
            }
            set delay [expr {$command eq "set_input_delay" ? $budget + $mean : $budget - $mean}]
            lappend lines [format "%s -clock %s %s %.1f %s" $command $clock $side $delay $objects]
            continue
        }
        foreach word {at_mean_arrival mean_clock_arrival clock_tree_built} {
            if {[string first $word $text] >= 0} { error "view_sdc: no plain form for '$text'" }
        }
        dict for {name clock} $clock_of {
            if {[regexp "\\\$$name\\M" $text]} { error "view_sdc: no plain form for '$text'" }
        }
        lappend lines $command
    }
    if {![dict size $clock_of]} { error "view_sdc: no port budget counts from a clock's mean arrival" }
    return [list $lines [dict values $clock_of]]
}

proc write_constraints {file header lines} {
    set channel [open $file w]
    puts $channel [join $header \n]
    puts $channel [join $lines \n]
    close $channel
}

# mean of the registers' early and late clock arrivals, memories and clock gates left out
proc mean_arrival {clock corner} {
    set head "($clock ^) r "
    set early_total 0.0
    set late_total 0.0
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
        set gating 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $output is_clock]} { set gating 1 }
        }
        if {$gating} continue
        with_output_to_variable report [list report_arrival -scene $corner -digits 6 $pin]
        set at [string first $head $report]
        if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            # an unused spare flop sits behind a clock gate that is held off, so no edge reaches it
            if {[string match ${::spare_prefix}_* [get_full_name $cell]]} continue
            error "view_sdc: no arrival of $clock at [get_full_name $pin] in $corner"
        }
        set early_total [expr {$early_total + $early}]
        set late_total [expr {$late_total + $late}]
        incr count
    }
    if {!$count} { error "view_sdc: $clock reaches no register" }
    return [list [expr {$early_total / $count}] [expr {$late_total / $count}]]
}

set commands [read_commands $source_sdc]
lassign [resolve $commands {} {} 1] ideal_lines clocks

# arrivals behind the built tree, with drivers and derates as in the constraints
file mkdir $build/work
set ideal_sdc $build/work/lmus_${mode}_ideal.sdc
write_constraints $ideal_sdc {} $ideal_lines
read_sdc $ideal_sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rc_rules
write_spef $build/work/lmus_$mode.spef
read_spef $build/work/lmus_$mode.spef
file delete $build/work/lmus_$mode.spef $ideal_sdc

foreach clock $clocks {
    foreach corner $corners {
        dict set arrivals $corner $clock [mean_arrival $clock $corner]
        puts [format "view_sdc: %s mean arrival early %.1f late %.1f at %s in %s" $clock \
            {*}[dict get $arrivals $corner $clock] $corner $mode]
    }
}

# per corner, hand-off constraints with the drivers, and the model's without them
set database [file normalize $::env(PREVIOUS_DB)]
set digest [string range [lindex [exec sha256sum $database] 0] 0 15]
foreach {corner suffix} $::env(VIEW_SUFFIXES) {
    set means [dict get $arrivals $corner]
    set header [list "# generated by flow/lib/view_sdc.tcl from $source_sdc and $::env(PREVIOUS_DB)"]
    lappend header "# (sha256 $digest), for the $corner corner, do not edit"
    set notes [list "# mean clock arrival at the registers at the $corner corner, early and late:"]
    foreach clock $clocks {
        lappend notes [format "#   %s %.1f and %.1f ps" $clock {*}[dict get $means $clock]]
    }
    lappend notes "# each input delay is its budget plus that mean, each output delay its budget less the mean"

    lassign [resolve $commands $means $notes 1] lines
    write_constraints $build/lmus_${mode}_$suffix.sdc $header $lines
    lassign [resolve $commands $means $notes 0] lines
    write_constraints $build/work/lmus_${mode}_${suffix}_model.sdc [linsert $header 2 \
        "# without set_driving_cell, since the timing model would count the clock's driver into every arc"] $lines
}
