if {[llength $argv] != 2} {
    puts stderr "usage: tclsh slvt_share.tcl NETLIST.v|LAYOUT.def LIMIT_PCT"
    exit 2
}
lassign $argv path limit

proc fail {message} {
    puts "slvt-share: FAIL, $message"
    exit 1
}

# masters of every instance, from the DEF's components or the netlist's cell instances
set masters {}
if {[string match *.def $path]} {
    source [file join [file dirname [info script]] read_def.tcl]
    if {[catch {read_def_components $path} components]} { fail $components }
    set masters [lmap component $components { lindex $component 1 }]
    puts "slvt-share: read $path, DEF, [llength $masters] components"
} else {
    if {[catch {open $path r} handle]} { fail "cannot read $path" }
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text "" text
    regsub -all {//[^\n]*} $text "" text
    set modules [regexp -all {\mmodule\s} $text]
    if {$modules != 1} { fail "$path holds $modules modules, a flat netlist has one" }
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        if {[regexp {^(module|endmodule|input|output|inout|wire|assign|reg|supply0|supply1)\M} $statement]} continue
        if {![regexp {^(\S+)\s+(\S+)\s*\(} $statement -> master name]} {
            fail "unparsed statement: [string range $statement 0 80]"
        }
        lappend masters $master
    }
    puts "slvt-share: read $path, netlist, [llength $masters] instances"
}

# standard cells by flavor, physical-only cells and macros apart
set counts [dict create L 0 R 0 SL 0]
set physical 0
set macros 0
foreach master $masters {
    if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$} $master]} {
        incr physical
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
        dict incr counts $flavor
    } elseif {[regexp {^fakeram} $master]} {
        incr macros
    } else {
        fail "instance of $master is neither a standard cell nor a memory"
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} { fail "no standard cells in $path" }

puts "left out: $physical tap, fill and decap cells and $macros memory macros"
foreach {flavor name} {L LVT R RVT SL SLVT} {
    set count [dict get $counts $flavor]
    puts [format "%-4s %7d cells %6.2f%%" $name $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
    puts [format "slvt-share: FAIL, SLVT %.2f%% of %d cells, limit %s%%" $share $total $limit]
    exit 1
}
puts [format "slvt-share: PASS, SLVT %.2f%% of %d cells, limit %s%%" $share $total $limit]
