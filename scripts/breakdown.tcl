set database $::env(DB)
set out_dir $::env(OUT_DIR)
set stage_dbs [expr {[info exists ::env(STAGE_DBS)] ? $::env(STAGE_DBS) : {}}]
set synth_netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : ""}]
set_thread_count 4

proc fail {message} {
    puts "breakdown: FAIL, $message"
    exit 1
}

foreach path [concat $database $stage_dbs $synth_netlist] {
    if {![file readable $path]} { fail "cannot read $path" }
}
file mkdir $out_dir

# hold buffers of each stage, read one database at a time
set stage_names {}
set stage_holds [dict create]
foreach path $stage_dbs {
    read_db $path
    set stage [file tail [file dirname $path]]
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold\d+$} [$inst getName]]} { lappend names [$inst getName] }
    }
    lappend stage_names $stage
    dict set stage_holds $stage [lsort $names]
    ord::clear
}

read_db $database
set block [ord::get_db_block]
set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# kind, part, instance name and master name; the first rule that matches takes the instance
set rules {
    memories            "SRAM macros"                         {}                      {^fakeram}
    fill                "fill cells"                          {}                      {^FILLER}
    taps                "well taps"                           {^TAP_TAPCELL_ROW}      {^TAPCELL}
    taps                "row-end taps"                        {^PHY_EDGE_ROW}         {^TAPCELL}
    "spare cells"       "spare flops and their clock gates"   {^spare_\d+_}           {^(SDFH|ICG)}
    "spare cells"       "spare gates and their tie cells"     {^spare_\d+_}           {}
    "tie cells"         "tie cells"                           {}                      {^TIE(HI|LO)x}
    "clock gates"       "clock gates"                         {}                      {^ICGx}
    "port buffers"      "input buffers"                       {^input\d+$}            {}
    "port buffers"      "output buffers"                      {^output\d+$}           {}
    "hold buffers"      "hold buffers"                        {^hold\d+$}             {}
    "timing repair"     "buffers and inverters (rebuffer)"    {^rebuffer\d+$}         {}
    "timing repair"     "slew buffers (load_slew)"            {^load_slew\d+$}        {}
    "timing repair"     "rebuilt logic (remap)"               {^remap\d+$}            {}
    "clock buffers"     "memory clock buffers (clkbuf_macro)" {^clkbuf_macro_\d+$}    {}
    "clock buffers"     "tree buffers (clkbuf)"               {^clkbuf_}              {}
    "clock buffers"     "dummy loads (clkload)"               {^clkload\d+$}          {}
    "clock buffers"     "clk_cfg delay buffers"               {^clk_cfg_delay\d+$}    {}
    "scan-out buffers"  "scan-out buffers"                    {^scan_out_buffer_\d+$} {}
    "synthesized logic" registers                             {^(_\d+_|[^.]+\..+)$}   {^(SDFH|DFF|ASYNC_DFF|DHL|DLL)}
    "synthesized logic" combinational                         {^(_\d+_|[^.]+\..+)$}   {}
}
set physical_kinds {memories fill taps}

proc kind_of {name master} {
    foreach {kind part name_pattern master_pattern} $::rules {
        if {$name_pattern ne "" && ![regexp $name_pattern $name]} continue
        if {$master_pattern ne "" && ![regexp $master_pattern $master]} continue
        return [list $kind $part]
    }
    return {}
}

# the database escapes the brackets of bus and generate indices
proc plain {object} {
    string map {\\ {}} [$object getName]
}

proc unit_of {name} {
    if {![regexp {^([^.]+)\.} $name -> unit]} { return "" }
    if {[string match {g_bank\[*\]} $unit]} { return "g_bank\[*\]" }
    return $unit
}

proc is_register {master} {
    regexp {^(SDFH|DFF|ASYNC_DFF|DHL|DLL)} $master
}

# classify every instance
set total 0
set unclassified {}
set counts [dict create]
set areas [dict create]
set kind_of_inst [dict create]
set signal_cells 0
set signal_area 0.0
foreach inst [$block getInsts] {
    set name [plain $inst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $um2}]
    incr total
    set found [kind_of $name $master_name]
    if {$found eq ""} {
        lappend unclassified "$name ($master_name)"
        continue
    }
    dict set kind_of_inst $name $found
    dict incr counts $found
    if {![dict exists $areas $found]} { dict set areas $found 0.0 }
    dict set areas $found [expr {[dict get $areas $found] + $area}]

    # placed cells as sign-off counts them: cells in rows with a signal pin
    if {![info exists in_rows($master_name)]} {
        set in_rows($master_name) 0
        if {[string match CORE* [$master getType]]} {
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { set in_rows($master_name) 1 }
            }
        }
    }
    if {$in_rows($master_name)} {
        incr signal_cells
        set signal_area [expr {$signal_area + $area}]
    }
}
if {[llength $unclassified]} {
    fail "[llength $unclassified] instance(s) in no kind: [join [lrange $unclassified 0 9] {, }]"
}

# the kinds must add up to the database
set sum 0
set placed_sum 0
set placed_area 0.0
dict for {key count} $counts {
    incr sum $count
    if {[lindex $key 0] ni $physical_kinds} {
        incr placed_sum $count
        set placed_area [expr {$placed_area + [dict get $areas $key]}]
    }
}
if {$sum != $total} { fail "the kinds hold $sum instances, the database $total" }
if {$placed_sum != $signal_cells} {
    fail "the kinds hold $placed_sum placed cells, the database $signal_cells cells with a signal pin"
}
if {abs($placed_area - $signal_area) > 1e-3} {
    fail [format "the kinds hold %.3f um2 of placed cells, the database %.3f um2" $placed_area $signal_area]
}

# synthesized instances must be those that synthesis named
if {$synth_netlist ne ""} {
    set handle [open $synth_netlist r]
    set text [read $handle]
    close $handle
    set synthesized [dict create]
    foreach {line master name} [regexp -all -inline -line {^\s*(\w+)\s+\\?(\S+)\s*\(} $text] {
        if {$master ne "module"} { dict set synthesized $name 1 }
    }
    if {[dict size $synthesized] == 0} { fail "no instances found in $synth_netlist" }
    set wrong {}
    dict for {name key} $kind_of_inst {
        set from_synthesis [dict exists $synthesized $name]
        set counted [expr {[lindex $key 0] eq "synthesized logic"}]
        if {$counted && !$from_synthesis} { lappend wrong "$name is not in the synthesized netlist" }
        if {!$counted && $from_synthesis && [lindex $key 0] ni {"clock gates" "tie cells" memories}} {
            lappend wrong "$name is in the synthesized netlist but counted as [lindex $key 0]"
        }
    }
    if {[llength $wrong]} {
        fail "[llength $wrong] instance(s) disagree with synthesis: [join [lrange $wrong 0 4] {; }]"
    }
}

# signal connections of one instance
proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst] [[$iterm getMTerm] getName]] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    return {}
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list inst [$iterm getInst] [[$iterm getMTerm] getName]] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port [$bterm getName]] }
    }
    return $loads
}

proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    return [$iterm getNet]
}

# unit of a flat cell: that of every register, gate and memory its output reaches
proc reach {start} {
    global reached
    set stack [list $start]
    while {[llength $stack]} {
        set inst [lindex $stack end]
        set name [plain $inst]
        if {[info exists reached($name)] && $reached($name) ne "busy"} {
            set stack [lrange $stack 0 end-1]
            continue
        }
        set pending {}
        set units [dict create]
        foreach net [output_nets $inst] {
            foreach load [loads_of $net] {
                lassign $load type object
                if {$type eq "port"} {
                    dict set units ports 1
                    continue
                }
                set load_name [plain $object]
                set unit [unit_of $load_name]
                if {$unit ne ""} {
                    dict set units $unit 1
                } elseif {![info exists reached($load_name)]} {
                    lappend pending $object
                } elseif {$reached($load_name) ne "busy"} {
                    foreach unit $reached($load_name) { dict set units $unit 1 }
                }
            }
        }
        if {[llength $pending] && ![info exists reached($name)]} {
            set reached($name) busy
            lappend stack {*}$pending
        } else {
            set reached($name) [dict keys $units]
            set stack [lrange $stack 0 end-1]
        }
    }
    return $reached([plain $start])
}

proc unit_label {units} {
    if {[llength $units] == 0} { return "no load" }
    if {[llength $units] > 1} { return "several units" }
    if {$units eq "ports"} { return "output ports" }
    return [lindex $units 0]
}

set unit_rows [dict create]
foreach inst [$block getInsts] {
    set name [plain $inst]
    if {![dict exists $kind_of_inst $name]} continue
    lassign [dict get $kind_of_inst $name] kind part
    if {$kind ni {"synthesized logic" "clock gates"}} continue
    set unit [unit_of $name]
    if {$unit eq ""} { set unit [unit_label [reach $inst]] }
    set column [expr {$kind eq "clock gates" ? "gates" : $part}]
    set area [expr {[[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $um2}]
    dict update unit_rows $unit row {
        dict incr row $column
        dict set row area [expr {([dict exists $row area] ? [dict get $row area] : 0.0) + $area}]
    }
}

# the clock port behind a register, through buffers, inverters and clock gates
proc clock_port {inst} {
    set net [input_net $inst CLK]
    for {set guard 0} {$net ne "NULL" && $guard < 100} {incr guard} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        if {[lindex $driver 0] eq "port"} { return [lindex $driver 1] }
        set object [lindex $driver 1]
        set net [input_net $object [expr {[string match ICG* [[$object getMaster] getName]] ? "CLK" : "A"}]]
    }
    return ""
}

# hold buffer chains, from the cell before the first buffer to the pins after the last
set hold_cause [dict create]
set hold_end [dict create]
set scan_from_port 0
set scan_with_logic 0
foreach inst [$block getInsts] {
    set name [plain $inst]
    if {![regexp {^hold\d+$} $name] || [dict exists $hold_cause $name]} continue
    set head $inst
    set guard 0
    while {1} {
        set net [input_net $head A]
        if {$net eq "NULL"} { fail "hold buffer [$head getName] has no input net" }
        set driver [driver_of $net]
        if {[lindex $driver 0] eq "inst" && [regexp {^hold\d+$} [[lindex $driver 1] getName]]} {
            set head [lindex $driver 1]
            if {[incr guard] > 1000} { fail "hold buffers in a loop at $name" }
        } else {
            break
        }
    }
    set start_port [expr {[lindex $driver 0] eq "port"
                          || ([lindex $driver 0] eq "inst" && [regexp {^input\d+$} [[lindex $driver 1] getName]])}]
    set members {}
    set ends {}
    set queue [list $head]
    while {[llength $queue]} {
        set queue [lassign $queue member]
        if {[$member getName] in $members} continue
        lappend members [$member getName]
        foreach net [output_nets $member] {
            foreach load [loads_of $net] {
                lassign $load type object pin
                if {$type eq "inst" && [regexp {^hold\d+$} [$object getName]]} {
                    lappend queue $object
                } else {
                    lappend ends $load
                }
            }
        }
    }
    set scan_ends 0
    set port_end 0
    foreach end $ends {
        lassign $end type object pin
        if {$type eq "port"} {
            set port_end 1
        } elseif {[regexp {^output\d+$} [$object getName]]} {
            set port_end 1
        } elseif {$pin eq "SI" && [is_register [[$object getMaster] getName]]} {
            incr scan_ends
        }
    }
    # where the chain ends: a memory, the registers of a unit on one clock, an output port or unnamed logic
    set end_kinds {}
    foreach end $ends {
        lassign $end type object pin
        if {$type eq "port" || [regexp {^output\d+$} [$object getName]]} {
            lappend end_kinds "output ports"
        } elseif {[string match fakeram* [[$object getMaster] getName]]} {
            lappend end_kinds "memory inputs"
        } elseif {[is_register [[$object getMaster] getName]] && $pin ne "SI"} {
            lappend end_kinds "[unit_of [plain $object]] on [clock_port $object]"
        } elseif {$pin ne "SI"} {
            lappend end_kinds "unnamed logic"
        }
    }
    set end_kind [expr {"memory inputs" in $end_kinds ? "memory inputs"
                        : [llength $end_kinds] ? [lindex [lsort $end_kinds] 0] : "scan inputs"}]
    if {$scan_ends} {
        set cause "scan hops"
        if {$start_port} { incr scan_from_port [llength $members] }
        if {$scan_ends < [llength $ends]} { incr scan_with_logic [llength $members] }
    } elseif {$start_port || $port_end} {
        set cause ports
    } else {
        set cause functional
    }
    foreach member $members {
        dict set hold_cause $member $cause
        dict set hold_end $member $end_kind
    }
}

# the stage that first holds each hold buffer
set added_in [dict create]
foreach stage $stage_names {
    foreach name [dict get $stage_holds $stage] {
        if {![dict exists $added_in $name]} { dict set added_in $name $stage }
    }
}
set hold_stage [dict create]
dict for {name cause} $hold_cause {
    if {[llength $stage_names] == 0} {
        dict set hold_stage $name "not read"
    } elseif {[dict exists $added_in $name]} {
        dict set hold_stage $name [dict get $added_in $name]
    } else {
        dict set hold_stage $name none
    }
}
set hold_rows [dict create]
dict for {name cause} $hold_cause {
    set stage [dict get $hold_stage $name]
    set master [[$block findInst $name] getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $um2}]
    dict update hold_rows [list $cause $stage] row {
        dict incr row cells
        dict set row area [expr {([dict exists $row area] ? [dict get $row area] : 0.0) + $area}]
    }
}

# clock of each register, traced through buffers and inverters to a clock gate or a port
set gated [dict create]
set gate_master [dict create]
set ungated [dict create]
set registers 0
foreach inst [$block getInsts] {
    if {![is_register [[$inst getMaster] getName]]} continue
    if {[lindex [dict get $kind_of_inst [plain $inst]] 0] eq "spare cells"} continue
    incr registers
    set net [input_net $inst CLK]
    set source "no clock net"
    set guard 0
    while {$net ne "NULL" && [incr guard] < 100} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            set source "undriven"
            break
        }
        lassign $driver type object pin
        if {$type eq "port"} {
            dict incr ungated $object
            set source ""
            break
        }
        set master [[$object getMaster] getName]
        if {[string match ICG* $master]} {
            dict incr gated [plain $object]
            dict set gate_master [plain $object] $master
            set source ""
            break
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set source "driven by [plain $object] ($master)"
            break
        }
        set net [input_net $object A]
    }
    if {$source ne ""} { fail "the clock of [plain $inst] is $source" }
}
set gated_count [tcl::mathop::+ 0 {*}[dict values $gated]]

# tables
set handle [open [file join $out_dir breakdown.tsv] w]
puts $handle "kind\tpart\tcells\tarea_um2\tplaced"
foreach {kind part name_pattern master_pattern} $rules {
    set key [list $kind $part]
    if {![dict exists $counts $key]} continue
    puts $handle [format "%s\t%s\t%d\t%.3f\t%s" $kind $part [dict get $counts $key] [dict get $areas $key] \
        [expr {$kind in $physical_kinds ? "no" : "yes"}]]
}
close $handle

set handle [open [file join $out_dir units.tsv] w]
puts $handle "unit\tregisters\tcombinational\tclock_gates\tarea_um2"
foreach unit [lsort [dict keys $unit_rows]] {
    set row [dict get $unit_rows $unit]
    set values {}
    foreach column {registers combinational gates} {
        lappend values [expr {[dict exists $row $column] ? [dict get $row $column] : 0}]
    }
    puts $handle [format "%s\t%d\t%d\t%d\t%.3f" $unit {*}$values [dict get $row area]]
}
close $handle

set handle [open [file join $out_dir hold_buffers.tsv] w]
puts $handle "cause\tstage\tcells\tarea_um2"
foreach key [lsort [dict keys $hold_rows]] {
    puts $handle [format "%s\t%s\t%d\t%.3f" {*}$key [dict get $hold_rows $key cells] [dict get $hold_rows $key area]]
}
close $handle

set handle [open [file join $out_dir hold_buffer_ends.tsv] w]
puts $handle "cause\tend\tcells"
set end_rows [dict create]
dict for {name cause} $hold_cause { dict incr end_rows [list $cause [dict get $hold_end $name]] }
foreach key [lsort [dict keys $end_rows]] {
    puts $handle [format "%s\t%s\t%d" {*}$key [dict get $end_rows $key]]
}
close $handle

set handle [open [file join $out_dir hold_buffer_cells.tsv] w]
puts $handle "instance\tcause\tstage"
foreach name [lsort -dictionary [dict keys $hold_cause]] {
    puts $handle "$name\t[dict get $hold_cause $name]\t[dict get $hold_stage $name]"
}
close $handle

set handle [open [file join $out_dir clock_gates.tsv] w]
puts $handle "gate\tmaster\tregisters"
foreach gate [lsort [dict keys $gated]] {
    puts $handle "$gate\t[dict get $gate_master $gate]\t[dict get $gated $gate]"
}
close $handle

# summary
set lines {}
lappend lines "database $database, $total instances"
set kind_totals [dict create]
foreach {kind part name_pattern master_pattern} $rules {
    set key [list $kind $part]
    if {![dict exists $counts $key] || [dict exists $kind_totals $kind]} continue
    set cells 0
    set area 0.0
    dict for {other count} $counts {
        if {[lindex $other 0] ne $kind} continue
        incr cells $count
        set area [expr {$area + [dict get $areas $other]}]
    }
    dict set kind_totals $kind $cells
    lappend lines [format "%-18s %7d cells %10.3f um2" $kind $cells $area]
}
lappend lines [format "placed cells %d, %.3f um2 (memories, taps and fill apart)" $placed_sum $placed_area]
set causes [dict create]
dict for {name cause} $hold_cause { dict incr causes $cause }
lappend lines "hold buffers by cause: [join [lmap {cause count} $causes {format {%s %d} $cause $count}] {, }]"
foreach key [lsort [dict keys $end_rows]] {
    lappend lines [format "hold buffers, %s, %s: %d" {*}$key [dict get $end_rows $key]]
}
lappend lines "scan-hop hold buffers on chains from a port $scan_from_port,\
    on chains that also feed logic $scan_with_logic"
if {[llength $stage_names]} {
    set previous [dict create]
    foreach stage $stage_names {
        set present [dict create]
        foreach name [dict get $stage_holds $stage] { dict set present $name 1 }
        set new [llength [lmap name [dict keys $present] { if {[dict exists $previous $name]} continue; set name }]]
        set gone [llength [lmap name [dict keys $previous] { if {[dict exists $present $name]} continue; set name }]]
        lappend lines "hold buffers in $stage: [dict size $present], $new new, $gone removed"
        set previous $present
    }
} else {
    lappend lines "hold buffers by stage: no stage databases given"
}
set gates [expr {[dict exists $kind_totals "clock gates"] ? [dict get $kind_totals "clock gates"] : 0}]
lappend lines [format "registers %d, %d (%.2f%%) clocked through %d clock gates, %d from the clock ports;\
    %d clock gates clock no register" \
    $registers $gated_count [expr {$registers ? 100.0 * $gated_count / $registers : 0}] [dict size $gated] \
    [tcl::mathop::+ 0 {*}[dict values $ungated]] [expr {$gates - [dict size $gated]}]]
set handle [open [file join $out_dir breakdown.txt] w]
foreach line $lines {
    puts $line
    puts $handle $line
}
close $handle
puts [format "breakdown: PASS, %d instances in %d kinds, %d placed cells, %.3f um2" $total [dict size $kind_totals] \
    $placed_sum $placed_area]
