source $::env(DESIGN_SETUP)
set_thread_count 4
set database $::env(CLOCK_TREE_DB)
set corner $::env(CORNER)
set insertion_limit $::env(INSERTION_LIMIT_PS)
set skew_limit $::env(SKEW_LIMIT_PS)
set bridge_pattern $::env(BRIDGE_PATTERN)
set memory_count $::env(MEMORY_COUNT)

proc fail {message} {
    puts "clock-tree: FAIL, $message"
    exit 1
}

# one corner a session, so that no latency mixes corners
set corner_names {slow SS fast FF}
if {![dict exists $corner_names $corner]} { fail "unknown corner '$corner'" }
if {![file readable $database]} { fail "cannot read $database" }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
set libs [corner_libs [dict get $corner_names $corner]]
define_corners $corner
foreach lib $libs { read_liberty -corner $corner $lib }
read_db $database
source flow/lib/rc.tcl
read_sdc [dict get $mode_sdc func]

# latencies are judged without the constraints' derates, which only sign-off's slack needs
unset_timing_derate
set_propagated_clock [all_clocks]

# a routed database is extracted, an earlier one estimated from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # timing sees the extraction only once it has gone through a SPEF file
    set spef [file join $::env(WORK_DIR) clock_tree_$corner.spef]
    extract_parasitics -ext_model_file $rc_rules
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routing"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "clock-tree: read $database at the $corner corner, [llength $libs] Liberty files, parasitics $parasitics,\
    clocks and port drivers from [dict get $mode_sdc func] without its derates"

# a built tree leaves the clock port with a single load or a few
set block [ord::get_db_block]
foreach clock {clk_core clk_cfg} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "no net on the $clock port" }
    set loads [llength [[$port getNet] getITerms]]
    if {$loads > 8} { fail "$clock drives $loads pins straight from its port, so no clock tree is built" }
}

# late arrival of the rising edge at each flop's clock pin, memories apart
proc latencies {clock} {
    set result {}
    foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fakeram* $master]} continue
        set arrival [get_property $pin arrival_max_rise]
        # an unused spare flop sits behind a clock gate that is held off, so no edge reaches it
        if {(![string is double -strict $arrival] || $arrival < -1e30) && [string match ${::spare_prefix}_* [get_full_name $pin]]} continue
        if {![string is double -strict $arrival] || $arrival < -1e30} { fail "no arrival at [get_full_name $pin]" }
        lappend result [list [get_full_name $pin] $arrival]
    }
    return $result
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set misses 0
set core [lsort -real -index 1 [latencies clk_core]]
if {[llength $core] == 0} { fail "no clk_core registers" }
set core_values [lmap item $core { lindex $item 1 }]
lassign [lindex $core end] latest_pin latest
lassign [lindex $core 0] earliest_pin earliest

set insertion_verdict [expr {$latest > $insertion_limit ? "MISS" : "ok"}]
if {$latest > $insertion_limit} { incr misses }
puts [format "clk_core insertion at %s: max %.1f ps at %s, mean %.1f ps over %d registers, limit %s ps, %s" \
    $corner $latest $latest_pin [mean $core_values] [llength $core] $insertion_limit $insertion_verdict]

set skew [expr {$latest - $earliest}]
set skew_verdict [expr {$skew > $skew_limit ? "MISS" : "ok"}]
if {$skew > $skew_limit} { incr misses }
puts [format "clk_core skew at %s: %.1f ps, from %.1f ps at %s, limit %s ps, %s" $corner $skew $earliest \
    $earliest_pin $skew_limit $skew_verdict]

# memories behind their clock gates, held to the same limits together with the registers
set memories {}
foreach pin [all_registers -edge_triggered -clock clk_core -clock_pins] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { fail "no arrival at [get_full_name $pin]" }
    lappend memories [list [get_full_name $pin] $arrival]
}
if {[llength $memories] != $memory_count} { fail "[llength $memories] memory clock pins on clk_core, not $memory_count" }
if {$memory_count} {
    set memories [lsort -real -index 1 $memories]
    lassign [lindex $memories 0] memory_early_pin memory_early
    lassign [lindex $memories end] memory_late_pin memory_late
    set span_low [expr {min($earliest, $memory_early)}]
    set span_high [expr {max($latest, $memory_late)}]
    set memory_skew [expr {$span_high - $span_low}]
    set memory_verdict [expr {$span_high > $insertion_limit || $memory_skew > $skew_limit ? "MISS" : "ok"}]
    if {$memory_verdict ne "ok"} { incr misses }
    puts [format "memories at %s: %d clock pins from %.1f ps at %s to %.1f ps at %s, skew with the registers %.1f ps, %s" \
        $corner [llength $memories] $memory_early $memory_early_pin $memory_late $memory_late_pin $memory_skew \
        $memory_verdict]
} else {
    puts "memories at $corner: none in this database, as expected"
}

# bridge registers of both domains, reported only
set bridge {}
foreach clock {clk_cfg clk_core} {
    set values {}
    foreach item [latencies $clock] {
        if {[string match $bridge_pattern [lindex $item 0]]} { lappend values [lindex $item 1] }
    }
    if {[llength $values] == 0} { fail "no $clock register matches $bridge_pattern" }
    dict set bridge $clock [list [mean $values] [llength $values]]
}
lassign [dict get $bridge clk_cfg] cfg_mean cfg_count
lassign [dict get $bridge clk_core] core_mean core_count
puts [format "bridge at %s: clk_cfg mean %.1f ps over %d registers, clk_core mean %.1f ps over %d, difference %+.1f ps" \
    $corner $cfg_mean $cfg_count $core_mean $core_count [expr {$cfg_mean - $core_mean}]]

if {$misses} {
    puts "clock-tree: FAIL, $misses of 3 limits missed at the $corner corner"
    exit 1
}
puts "clock-tree: PASS at the $corner corner"
