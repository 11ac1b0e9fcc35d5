if {[llength $argv] != 2} {
    puts stderr "usage: tclsh step_length.tcl TRACE LIMIT_CYCLES"
    exit 2
}
lassign $argv trace_path limit

if {[catch {open $trace_path r} trace]} {
    puts "step-length: FAIL, cannot read $trace_path"
    exit 1
}
set lines [split [string trimright [read $trace] \n] \n]
close $trace
puts "step-length: read $trace_path, [llength $lines] lines, limit $limit cycles"

set problems {}
set commands {}
set results {}
set ended ""
set last_pivot [dict create]
set taken [dict create]
set steps [dict create]
set longest {0 {}}

foreach line $lines {
    if {[string match "# *" $line]} {
        continue
    } elseif {[regexp {^read (\S+): (\d+) Gram beats, (\d+) commands} $line -> case beats count]} {
        puts "case $case: $beats Gram beats, $count commands"
    } elseif {[regexp {^pivot (\d+) context (\d) first ([01]) index (\d) subband (\d)$} $line -> cycle context first index subband]} {
        if {$first} {
            dict set taken $context 1
        } elseif {![dict exists $last_pivot $context]} {
            lappend problems "a later pivot of context $context at cycle $cycle has no first pivot"
            continue
        } else {
            set position [dict get $taken $context]
            set length [expr {$cycle - [dict get $last_pivot $context]}]
            dict lappend steps $position $length
            dict incr taken $context
            if {$length > [lindex $longest 0]} {
                set longest [list $length "step $position of subband $subband in context $context, ending at cycle $cycle"]
            }
        }
        dict set last_pivot $context $cycle
    } elseif {[regexp {^command (\d+)$} $line -> cycle]} {
        lappend commands $cycle
    } elseif {[regexp {^result (\d+)$} $line -> cycle]} {
        lappend results $cycle
    } elseif {[regexp {^end (\d+) results (\d+) of (\d+)$} $line -> cycle done expected]} {
        set ended $line
        if {$done != $expected} { lappend problems "$done of $expected result packets" }
    } else {
        lappend problems "unparsed line: $line"
    }
}
if {$ended eq ""} { lappend problems "the run did not end with every result packet" }
if {[dict size $steps] == 0} { lappend problems "no elimination step seen" }

# one line per step position, counted from the first pivot of a subband
set misses 0
foreach position [lsort -integer [dict keys $steps]] {
    set lengths [dict get $steps $position]
    set worst [tcl::mathfunc::max {*}$lengths]
    set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
    set verdict [expr {$worst > $limit ? "MISS" : "ok"}]
    if {$worst > $limit} { incr misses }
    puts [format "step %d to %d: %d steps, longest %d cycles, mean %.1f, %s" $position [expr {$position + 1}] \
        [llength $lengths] $worst $mean $verdict]
}
if {[lindex $longest 0] > 0} {
    puts "longest step: [lindex $longest 0] cycles, [lindex $longest 1]"
}

# sustained rate from the spacing of the result packets
if {[llength $results] >= 2} {
    set span [expr {[lindex $results end] - [lindex $results 0]}]
    puts [format "cycles per group: %.1f between the first and last of %d result packets" \
        [expr {$span / double([llength $results] - 1)}] [llength $results]]
} else {
    lappend problems "fewer than two result packets"
}
if {[llength $commands] > 0 && [llength $results] > 0} {
    puts [format "cycles per group: %.1f from the first command to the last result packet" \
        [expr {([lindex $results end] - [lindex $commands 0]) / double([llength $results])}]]
}

foreach problem $problems { puts "problem: $problem" }
if {$misses || [llength $problems]} {
    puts "step-length: FAIL, $misses step positions over $limit cycles, [llength $problems] problems"
    exit 1
}
puts "step-length: PASS, longest step [lindex $longest 0] cycles"
