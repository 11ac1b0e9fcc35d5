source [file join [file dirname [info script]] read.tcl]
read_db $::env(PREVIOUS_DB)
source [file join [file dirname [info script]] rc.tcl]
set block [ord::get_db_block]
set failures {}

# every endpoint constrained
set mode $::env(MODE)
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : [dict get $mode_sdc $mode]}]
with_output_to_variable report { check_setup -verbose }
# unused spare flops sit behind clock gates that are held off, so their clock pins are the only unclocked ones allowed
set kept {}
set spares 0
foreach line [split $report \n] {
    if {[regexp "^\\s+${spare_prefix}_\\d+_\\w+_flop_\\d+/CLK\$" $line]} {
        incr spares
    } else {
        lappend kept $line
    }
}
set unclocked "Warning: There are $spares unclocked register/latch pins."
set kept [lmap line $kept { if {$spares && [string trim $line] eq $unclocked} continue; set line }]
if {$spares} { puts "checks: $spares clock pins of spare flops unclocked behind their held-off gates" }
if {[string trim [join $kept \n]] ne ""} {
    puts [join $kept \n]
    lappend failures "check_setup in $mode"
}

# legal placement
if {[catch { check_placement -verbose } message]} {
    puts $message
    lappend failures check_placement
}

# macros inside the core, on the grid, apart from each other
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] || [$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro [$inst getName]"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set there [$other getBBox]
        if {[$box xMin] < [$there xMax] && [$there xMin] < [$box xMax] &&
            [$box yMin] < [$there yMax] && [$there yMin] < [$box yMax]} {
            lappend failures "macro [$inst getName] overlaps [$other getName]"
        }
    }
}

# every supply pin on its net, and both nets whole
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net } message] || $message != 1} {
        lappend failures "power grid $net"
    }
}

if {[llength $failures]} {
    puts "checks: [llength $failures] failed in $mode: [lrange $failures 0 20]"
    exit 1
}
puts "checks: passed in $mode"
