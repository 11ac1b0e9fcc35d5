source $::env(DESIGN_SETUP)
set_thread_count 4
set def_path $::env(SPARE_DEF)
set sites_path $::env(SPARE_SITES)
set site_reach $::env(SPARE_SITE_REACH_UM)
set cfg_reach $::env(SPARE_CFG_REACH_UM)
set fix_reach $::env(SPARE_FIX_REACH_UM)
set fix_worst $::env(SPARE_FIX_WORST_UM)

set misses 0
proc miss {message} {
    puts "spare-check: MISS, $message"
    incr ::misses
}
proc fail {message} {
    puts "spare-check: FAIL, $message"
    exit 1
}

if {![file readable $def_path]} { fail "cannot read $def_path" }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {[catch {read_def $def_path} message]} { fail "cannot read $def_path: $message" }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "spare-check: read $def_path, [llength [$block getInsts]] instances"

# the plan's population by cell
proc full_name {cell} { return ${cell}_ASAP7_75t_$::primary_tag }
set flop_sites [expr {$spare_core_flop_sites + $spare_cfg_flop_sites}]
set planned [dict create]
foreach {cell count} $spare_gates { dict set planned [full_name $cell] [expr {$count * $spare_sites}] }
dict set planned [full_name $spare_tie] $spare_sites
dict set planned [full_name $spare_clock_gate] $flop_sites
dict set planned [full_name $spare_flop] [expr {$spare_flops_per_gate * $flop_sites}]
set planned_total [tcl::mathop::+ {*}[dict values $planned]]

# spares by cell
set spares {}
set found [dict create]
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}_* [$inst getName]]} continue
    lappend spares $inst
    dict incr found [[$inst getMaster] getName]
}
foreach cell [lsort [dict keys [dict merge $planned $found]]] {
    set want [expr {[dict exists $planned $cell] ? [dict get $planned $cell] : 0}]
    set have [expr {[dict exists $found $cell] ? [dict get $found $cell] : 0}]
    puts [format "spares %-24s %4d of %4d planned" $cell $have $want]
    if {$have != $want} { miss "$have $cell spares, the plan has $want" }
}
puts "spare-check: [llength $spares] spares, the plan has $planned_total"
if {[llength $spares] != $planned_total} { miss "[llength $spares] spares, not $planned_total" }

# each where the flow placed it
if {[catch {open $sites_path r} handle]} { fail "cannot read $sites_path" }
set lines [split [string trimright [read $handle] \n] \n]
close $handle
if {[lindex $lines 0] ne "instance\tcell\tx\ty"} { fail "$sites_path does not start with the header instance, cell, x, y" }
set listed [dict create]
foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]} {
        fail "unparsed site line: $line"
    }
    dict set listed [lindex $fields 0] [lrange $fields 1 3]
}
puts "spare-check: read $sites_path, [dict size $listed] sites"
set moved 0
foreach inst $spares {
    set name [$inst getName]
    if {![dict exists $listed $name]} {
        miss "$name was not placed by the spare step"
        continue
    }
    lassign [dict get $listed $name] cell x y
    lassign [$inst getLocation] at_x at_y
    if {$cell ne [[$inst getMaster] getName] || abs($at_x / double($dbu) - $x) > 0.0005 || abs($at_y / double($dbu) - $y) > 0.0005} {
        incr moved
        miss "$name is [[$inst getMaster] getName] at ([expr {$at_x / double($dbu)}], [expr {$at_y / double($dbu)}]), placed as $cell at ($x, $y)"
    }
}
foreach name [dict keys $listed] {
    if {[$block findInst $name] eq "NULL"} { miss "$name was removed" }
}
puts "spare-check: $moved spares moved or resized"

# the port behind a clock net, through buffers, inverters and clock gates
proc clock_root {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {A CLK} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} { set next [$input getNet] }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

# what a gated clock net reaches through the tree builder's buffers, and the gate behind a flop's clock net
proc clock_buffer {inst} {
    regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]
}
proc gated_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[clock_buffer $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend loads {*}[gated_loads [$output getNet]]
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] { lappend loads port:[$bterm getName] }
    return $loads
}
proc gate_behind {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![clock_buffer $inst]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# unused: inputs on the site's tie net, outputs open, flops on their own gate, each gate on its clock
set taken_over 0
foreach inst $spares {
    set name [$inst getName]
    if {![regexp "^(${spare_prefix}_\\d+)_(.+)$" $name -> site rest]} {
        miss "$name is not named by its site"
        continue
    }
    set group [lindex [split $rest _] 0]
    set low [$block findNet ${site}_low]
    set cell [[$inst getMaster] getName]
    set faults {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$cell eq [full_name $spare_tie]} {
            if {$net eq "NULL" || $net ne $low} { lappend faults "$pin is not on ${site}_low" }
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {$cell eq [full_name $spare_clock_gate] && $pin eq "GCLK"} {
                if {$net eq "NULL"} { lappend faults "GCLK is open"; continue }
                foreach load [gated_loads $net] {
                    if {[string match port:* $load]} { lappend faults "GCLK reaches [string range $load 5 end]"; continue }
                    set load_name [[$load getInst] getName]
                    if {![string match ${site}_${group}_flop_* $load_name] || [[$load getMTerm] getName] ne "CLK"} {
                        lappend faults "GCLK reaches $load_name"
                    }
                }
            } elseif {$net ne "NULL"} {
                lappend faults "$pin drives [$net getName]"
            }
            continue
        }
        if {$net eq "NULL"} {
            lappend faults "$pin is open"
        } elseif {$cell eq [full_name $spare_flop] && $pin eq "CLK"} {
            set gate [gate_behind $net]
            if {$gate ne "${site}_${group}_gate"} {
                lappend faults "CLK is on [$net getName] behind '$gate', not behind ${site}_${group}_gate"
            }
        } elseif {$cell eq [full_name $spare_clock_gate] && $pin eq "CLK"} {
            set root [clock_root $net]
            set clock [dict get {core clk_core cfg clk_cfg} $group]
            if {$root ne $clock} { lappend faults "CLK traces to '$root', not $clock" }
        } elseif {$low eq "NULL" || $net ne $low} {
            lappend faults "$pin is on [$net getName], not on ${site}_low"
        }
    }
    if {[llength $faults]} {
        incr taken_over
        miss "$name ([join $faults {, }])"
    }
}
# nothing else hangs on a tie net
for {set index 0} {$index < $spare_sites} {incr index} {
    set site [format "%s_%02d" $spare_prefix $index]
    set low [$block findNet ${site}_low]
    if {$low eq "NULL"} { miss "no net ${site}_low"; continue }
    foreach iterm [$low getITerms] {
        if {![string match ${site}_* [[$iterm getInst] getName]]} {
            incr taken_over
            miss "${site}_low reaches [[$iterm getInst] getName]"
        }
    }
    if {[llength [$low getBTerms]]} { miss "${site}_low reaches a port" }
}
puts "spare-check: $taken_over spares connected beyond their ties and clocks"

# locations by kind: each gate cell, and flops by their clock
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
set kinds [dict create]
foreach inst $spares {
    set cell [[$inst getMaster] getName]
    if {$cell eq [full_name $spare_flop]} {
        set kind [expr {[string match *_cfg_* [$inst getName]] ? "clk_cfg flop" : "clk_core flop"}]
    } elseif {$cell in [lmap {gate count} $spare_gates { full_name $gate }]} {
        set kind $cell
    } else {
        continue
    }
    dict lappend kinds $kind [center $inst]
}
# the spares that a fix takes, whole sites of gates and its flops
set site_gates [tcl::mathop::+ {*}[lmap {cell count} $spare_gates { set count }]]
set fix_sites [expr {int(ceil(double($spare_fix_gates) / $site_gates))}]
set quota [dict create "clk_core flop" $spare_fix_flops "clk_cfg flop" $spare_fix_flops]
foreach {cell count} $spare_gates { dict set quota [full_name $cell] [expr {$fix_sites * $count}] }

# distance in x plus y to the n-th nearest spare of a kind
proc reach {point kind n} {
    lassign $point x y
    if {![dict exists $::kinds $kind]} { return Inf }
    set distances [lsort -real [lmap spot [dict get $::kinds $kind] {
        expr {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)}
    }]]
    if {[llength $distances] < $n} { return Inf }
    lindex $distances [expr {$n - 1}]
}

# every core site outside the macros, on a 2.7 um grid
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set points {}
set step [expr {round(2.7 * $dbu)}]
for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
    for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
        set inside 0
        foreach box $macros {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set inside 1; break }
        }
        if {!$inside} { lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] }
    }
}

# registers by unit and clock
set registers [dict create]
set cfg_points {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match ${spare_prefix}_* [$inst getName]]} continue
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock eq "clk_cfg"} { lappend cfg_points [center $inst] }
    foreach unit $spare_units {
        if {[string match $unit.* [$inst getName]]} { dict lappend registers $unit [list $clock {*}[center $inst]] }
    }
}

# the farthest core site from each kind
foreach kind [lsort [dict keys $quota]] {
    set from [expr {$kind eq "clk_cfg flop" ? $cfg_points : $points}]
    set worst 0
    set worst_point {}
    foreach point $from {
        set distance [reach $point $kind 1]
        if {$distance > $worst} {
            set worst $distance
            set worst_point $point
        }
    }
    set where [expr {$kind eq "clk_cfg flop" ? "clk_cfg register" : "core site"}]
    set limit [expr {$kind eq "clk_cfg flop" ? $cfg_reach : $site_reach}]
    set verdict [expr {$worst > $limit ? "MISS" : "ok"}]
    puts [format "nearest %-20s at most %6.1f um from any %s (%.1f, %.1f), limit %s um, %s" $kind $worst $where \
        {*}[expr {[llength $worst_point] ? $worst_point : {0 0}}] $limit $verdict]
    if {$verdict ne "ok"} { miss [format "a %s lies %.1f um from the nearest %s" $where $worst $kind] }
}

# each unit: from each register, the distance that holds a whole fix of every kind, judged at the 95th percentile of
# the unit's registers and at its farthest
foreach unit $spare_units {
    if {![dict exists $registers $unit]} { miss "no register of $unit"; continue }
    set worst [dict create]
    set register_reach [dict create]
    set far_point ""
    set unit_far 0
    foreach item [dict get $registers $unit] {
        lassign $item clock x y
        if {$clock ni {clk_core clk_cfg}} { miss "a register of $unit traces to clock '$clock'"; continue }
        set key [format "%s %.0f %.0f" $clock $x $y]
        if {[dict exists $register_reach $key]} continue
        set farthest 0
        dict for {kind count} $quota {
            if {[string match *flop $kind] && $kind ne "$clock flop"} continue
            set distance [reach [list $x $y] $kind $count]
            if {![dict exists $worst $kind] || $distance > [dict get $worst $kind]} { dict set worst $kind $distance }
            set farthest [expr {max($farthest, $distance)}]
        }
        dict set register_reach $key $farthest
        if {$farthest > $unit_far} {
            set unit_far $farthest
            set far_point [format "(%.1f, %.1f)" $x $y]
        }
    }
    set sorted [lsort -real [dict values $register_reach]]
    set median [lindex $sorted [expr {int(0.5 * ([llength $sorted] - 1))}]]
    set high [lindex $sorted [expr {int(ceil(0.95 * ([llength $sorted] - 1)))}]]
    set line [format "fix in %-9s median %.1f, 95%% %.1f, farthest %.1f um at %s, over %d register sites, by kind" \
        $unit $median $high $unit_far $far_point [llength $sorted]]
    dict for {kind distance} $worst { append line [format " %s %.1f" [regsub {_ASAP7_75t_\w+$} $kind ""] $distance] }
    set verdict [expr {$high > $fix_reach || $unit_far > $fix_worst ? "MISS" : "ok"}]
    puts "$line, limits $fix_reach and $fix_worst um, $verdict"
    if {$high > $fix_reach} { miss "$unit: a fix finds all its spares within $fix_reach um of only 95% of its registers" }
    dict for {kind distance} $worst {
        if {$distance > $fix_worst} { miss [format "%s: a fix finds its %d %s spares only within %.1f um" $unit [dict get $quota $kind] $kind $distance] }
    }
}

if {$misses} {
    puts "spare-check: FAIL, $misses misses"
    exit 1
}
puts "spare-check: PASS, $planned_total spares as planned, unused, within reach"
