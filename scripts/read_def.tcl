# components of a DEF as {name master status x y orientation}, coordinates in um, names without escapes
proc read_def_components {path} {
    if {[catch {open $path r} handle]} { error "cannot read $path" }
    set text [read $handle]
    close $handle
    if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> dbu]} { error "$path has no UNITS line" }
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < $start} { error "$path has no COMPONENTS section" }
    set body [string range $text $start+1 $end]
    if {![regexp {^COMPONENTS\s+(\d+)\s*;} $body header declared]} { error "unparsed COMPONENTS header in $path" }
    set components {}
    foreach statement [split [string range $body [string length $header] end] ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        if {![regexp {^-\s+(\S+)\s+(\S+)} $statement -> name master]} { error "unparsed component: $statement" }
        set status UNPLACED
        set x ""
        set y ""
        set orientation ""
        if {[regexp {\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)} $statement -> status x y orientation]} {
            set x [expr {$x / double($dbu)}]
            set y [expr {$y / double($dbu)}]
        }
        lappend components [list [string map {\\ ""} $name] $master $status $x $y $orientation]
    }
    if {[llength $components] != $declared} {
        error "$path declares $declared components and lists [llength $components]"
    }
    return $components
}
