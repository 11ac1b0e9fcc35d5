if {[llength $argv] != 3} {
    puts stderr "usage: tclsh slice_check.tcl SITES.tsv LAYOUT.def LIMIT_UM"
    exit 2
}
lassign $argv sites_path def_path limit
source [file join [file dirname [info script]] read_def.tcl]

proc fail {message} {
    puts "slice-check: FAIL, $message"
    exit 1
}

# sites as the slice script wrote them
if {[catch {open $sites_path r} handle]} { fail "cannot read $sites_path" }
set lines [split [string trimright [read $handle] \n] \n]
close $handle
while {[string match "# *" [lindex $lines 0]]} { set lines [lrange $lines 1 end] }
if {[lindex $lines 0] ne "instance\tx\ty"} { fail "$sites_path does not start with the header instance, x, y" }
set sites {}
foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]
        || ![string is double -strict [lindex $fields 2]]} {
        fail "unparsed site line: $line"
    }
    lassign $fields name x y
    lappend sites [list [string map {\\ ""} $name] $x $y]
}
if {[llength $sites] == 0} { fail "$sites_path lists no register" }
puts "slice-check: read $sites_path, [llength $sites] sites"

if {[catch {read_def_components $def_path} components]} { fail $components }
puts "slice-check: read $def_path, [llength $components] components"
set placed [dict create]
foreach component $components {
    dict set placed [lindex $component 0] [lrange $component 2 4]
}

# one line per register, distance from its site
set misses 0
set worst 0.0
foreach site $sites {
    lassign $site name site_x site_y
    if {![dict exists $placed $name]} {
        puts "$name: MISS, not in the layout"
        incr misses
        continue
    }
    lassign [dict get $placed $name] status x y
    if {$status eq "UNPLACED"} {
        puts "$name: MISS, unplaced"
        incr misses
        continue
    }
    set distance [expr {hypot($x - $site_x, $y - $site_y)}]
    set worst [expr {max($worst, $distance)}]
    set verdict [expr {$distance > $limit ? "MISS" : "ok"}]
    if {$distance > $limit} { incr misses }
    puts [format "%s: site (%.3f, %.3f), %s at (%.3f, %.3f), %.3f um, %s" $name $site_x $site_y $status $x $y \
        $distance $verdict]
}
if {$misses} {
    puts [format "slice-check: FAIL, %d of %d registers off their sites by more than %s um, worst %.3f um" $misses \
        [llength $sites] $limit $worst]
    exit 1
}
puts [format "slice-check: PASS, %d registers within %s um of their sites, worst %.3f um" [llength $sites] $limit \
    $worst]
