set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spare_master {name} {
    set master [$::db findMaster ${name}_ASAP7_75t_$::primary_tag]
    if {$master eq "NULL"} { error "spares: no cell ${name}_ASAP7_75t_$::primary_tag" }
    return $master
}

# keep-outs: the macros with their halos and the sliced registers' band, each widened so that no spare sits against
# a macro's pins or in the full rows of the slices
set keepouts {}
set slice_box {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set reach [expr {round(($macro_halo + $spare_keepout) * $dbu)}]
        lappend keepouts [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    } elseif {[$inst getPlacementStatus] eq "FIRM"} {
        if {![llength $slice_box]} {
            set slice_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign $slice_box x0 y0 x1 y1
        set slice_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}
if {![llength $slice_box]} { error "spares: no sliced register found" }
set reach [expr {round($spare_keepout * $dbu)}]
lassign $slice_box x0 y0 x1 y1
lappend keepouts [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]

# cells per grid square after global placement, so that no site falls where no logic was placed
set pitch [expr {round($spare_grid * $dbu)}]
set cells_at [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    dict incr cells_at [expr {($x - [$core xMin]) / $pitch}],[expr {($y - [$core yMin]) / $pitch}]
}
proc spare_cells_near {column row} {
    set count 0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$column + $dx}],[expr {$row + $dy}]
            if {[dict exists $::cells_at $key]} { incr count [dict get $::cells_at $key] }
        }
    }
    return $count
}

# candidate sites on that grid, among placed logic, clear of the keep-outs and of the core's edge with its pins
set edge [expr {round($spare_edge * $dbu)}]
set candidates {}
for {set y [expr {[$core yMin] + $edge}]} {$y <= [$core yMax] - $edge} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $edge}]} {$x <= [$core xMax] - $edge} {incr x $pitch} {
        set clear [expr {[spare_cells_near [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]] \
            >= $spare_min_cells}]
        foreach box $keepouts {
            lassign $box kx0 ky0 kx1 ky1
            if {$x >= $kx0 && $x <= $kx1 && $y >= $ky0 && $y <= $ky1} { set clear 0; break }
        }
        if {$clear} { lappend candidates [list $x $y] }
    }
}
puts "spares: [llength $candidates] candidate sites at $spare_grid um"

# each unit's grid squares, those that hold one of its registers or touch one that does
proc spare_median {values} {
    set values [lsort -integer $values]
    lindex $values [expr {[llength $values] / 2}]
}
set unit_squares [dict create]
set anchors [dict create]
foreach unit $spare_units {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match "$unit.*" [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        set column [expr {($x - [$core xMin]) / $pitch}]
        set row [expr {($y - [$core yMin]) / $pitch}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} { dict set unit_squares $unit [expr {$column + $dx}],[expr {$row + $dy}] 1 }
        }
    }
    if {![llength $xs]} { error "spares: unit $unit has no placed register" }
    dict set anchors $unit [list [spare_median $xs] [spare_median $ys]]
}

# farthest-point selection: each unit's own sites first, the first one nearest the median of its registers and each
# later one farthest from every site taken, among the candidates beside its registers; then the rest over all
# candidates in the same way, so that every prefix of the order is spread evenly
proc spare_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set nearest {}
foreach candidate $candidates { lappend nearest Inf }
set chosen {}
proc spare_take {index} {
    global candidates nearest chosen
    set site [lindex $candidates $index]
    lappend chosen $site
    set updated {}
    foreach candidate $candidates distance $nearest {
        lappend updated [expr {min($distance, [spare_distance $candidate $site])}]
    }
    set nearest $updated
}
proc spare_farthest {allowed} {
    set best -1
    set best_distance -1
    foreach index $allowed {
        set distance [lindex $::nearest $index]
        if {$distance > $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best < 0 || $best_distance == 0} { error "spares: no free candidate left" }
    return $best
}
set core_flop_sites {}
foreach unit $spare_units {
    set allowed {}
    set index 0
    foreach candidate $candidates {
        lassign $candidate x y
        if {[dict exists $unit_squares $unit [expr {($x - [$core xMin]) / $pitch}],[expr {($y - [$core yMin]) / $pitch}]]} {
            lappend allowed $index
        }
        incr index
    }
    if {[llength $allowed] < $spare_unit_sites} { error "spares: $unit has [llength $allowed] candidates" }
    set first -1
    set first_distance Inf
    foreach index $allowed {
        set to_anchor [spare_distance [lindex $candidates $index] [dict get $anchors $unit]]
        if {[lindex $nearest $index] > 0 && $to_anchor < $first_distance} {
            set first $index
            set first_distance $to_anchor
        }
    }
    spare_take $first
    for {set count 1} {$count < $spare_unit_sites} {incr count} { spare_take [spare_farthest $allowed] }
    for {set count 0} {$count < $spare_unit_flop_sites} {incr count} {
        lappend core_flop_sites [expr {[llength $chosen] - $spare_unit_sites + $count}]
    }
}
set everywhere {}
for {set index 0} {$index < [llength $candidates]} {incr index} { lappend everywhere $index }
while {[llength $chosen] < $spare_sites} {
    spare_take [spare_farthest $everywhere]
    if {[llength $core_flop_sites] < $spare_core_flop_sites} { lappend core_flop_sites [expr {[llength $chosen] - 1}] }
}
set widest 0
foreach distance $nearest { set widest [expr {max($widest, $distance)}] }
puts [format "spares: %d sites, every candidate within %.1f um of one, in x and y" $spare_sites [expr {$widest / $dbu}]]

# every core site outside the macros within reach of a clk_core flop group: while one lies farther than
# spare_flop_reach from every group's site, in x plus y, a group moves to the site without one that is nearest it,
# taken from the site whose loss leaves the farthest core site nearest (the first such site on a tie)
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set core_points {}
for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $pitch} {
    for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $pitch} {
        set inside 0
        foreach box $macro_boxes {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set inside 1; break }
        }
        if {!$inside} { lappend core_points [list $x $y] }
    }
}
proc spare_flop_worst {sites} {
    set worst 0
    set worst_point {}
    foreach point $::core_points {
        set distance Inf
        foreach index $sites { set distance [expr {min($distance, [spare_distance $point [lindex $::chosen $index]])}] }
        if {$distance > $worst} {
            set worst $distance
            set worst_point $point
        }
    }
    list $worst $worst_point
}
set flop_reach [expr {round($spare_flop_reach * $dbu)}]
lassign [spare_flop_worst $core_flop_sites] worst worst_point
while {$worst > $flop_reach} {
    set target -1
    set target_distance Inf
    for {set index 0} {$index < [llength $chosen]} {incr index} {
        if {$index in $core_flop_sites} continue
        set distance [spare_distance $worst_point [lindex $chosen $index]]
        if {$distance < $target_distance} {
            set target $index
            set target_distance $distance
        }
    }
    set best {}
    set best_worst $worst
    foreach index $core_flop_sites {
        set trial [lsort -integer [concat [lsearch -all -inline -not -exact $core_flop_sites $index] $target]]
        lassign [spare_flop_worst $trial] trial_worst
        if {$trial_worst < $best_worst} {
            set best $trial
            set best_worst $trial_worst
            set moved $index
        }
    }
    if {![llength $best]} {
        error [format "spares: no move of a clk_core flop group brings a core site within %.1f um of one" $spare_flop_reach]
    }
    puts [format "spares: a core site lay %.1f um from every clk_core flop group; the group of site %d moves to site %d" \
        [expr {$worst / double($dbu)}] $moved $target]
    set core_flop_sites $best
    lassign [spare_flop_worst $core_flop_sites] worst worst_point
}
puts [format "spares: every core site within %.1f um of a clk_core flop group's site, in x and y" \
    [expr {$worst / double($dbu)}]]

# a whole fix of gates for each control unit: the sites that a fix of spare_fix_gates takes, nearest first, lie within
# spare_fix_reach of 95% of the unit's registers, in x plus y. While a unit misses that, the gates-only site that lies
# nearest another site (the one the spread misses least) moves to the candidate beside the unit's registers that
# brings the unit's 95th percentile lowest, if any does
set site_gates [tcl::mathop::+ {*}[lmap {cell count} $spare_gates { set count }]]
set fix_sites [expr {int(ceil(double($spare_fix_gates) / $site_gates))}]
set fix_reach [expr {round($spare_fix_reach * $dbu)}]
set unit_registers [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    foreach unit $spare_units {
        if {![string match "$unit.*" [$inst getName]]} continue
        set box [$inst getBBox]
        dict set unit_registers $unit [expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}] 1
    }
}
proc spare_fix_high {unit sites} {
    set reaches {}
    foreach key [dict keys [dict get $::unit_registers $unit]] {
        set point [split $key ,]
        set distances [lsort -integer [lmap site $sites { spare_distance $point $site }]]
        lappend reaches [lindex $distances [expr {$::fix_sites - 1}]]
    }
    set reaches [lsort -integer $reaches]
    lindex $reaches [expr {int(ceil(0.95 * ([llength $reaches] - 1)))}]
}
set unit_site_count [expr {[llength $spare_units] * $spare_unit_sites}]
foreach unit $spare_units {
    set high [spare_fix_high $unit $chosen]
    while {$high > $fix_reach} {
        set donor -1
        set donor_distance Inf
        for {set index $unit_site_count} {$index < [llength $chosen]} {incr index} {
            if {$index in $core_flop_sites} continue
            set distance Inf
            for {set other 0} {$other < [llength $chosen]} {incr other} {
                if {$other == $index} continue
                set distance [expr {min($distance, [spare_distance [lindex $chosen $index] [lindex $chosen $other]])}]
            }
            if {$distance < $donor_distance} {
                set donor $index
                set donor_distance $distance
            }
        }
        if {$donor < 0} { error "spares: no gates-only site left to move for $unit" }
        set rest [lreplace $chosen $donor $donor]
        set best {}
        set best_high $high
        foreach candidate $candidates {
            lassign $candidate x y
            if {![dict exists $unit_squares $unit [expr {($x - [$core xMin]) / $pitch}],[expr {($y - [$core yMin]) / $pitch}]]} continue
            if {$candidate in $chosen} continue
            set trial_high [spare_fix_high $unit [concat $rest [list $candidate]]]
            if {$trial_high < $best_high} {
                set best $candidate
                set best_high $trial_high
            }
        }
        if {![llength $best]} {
            error [format "spares: no move of a gates-only site brings a fix within %.1f um of 95%% of %s's registers" \
                $spare_fix_reach $unit]
        }
        puts [format "spares: a fix in %s lay within %.1f um of 95%% of its registers; the gates of site %d move to %.1f, %.1f" \
            $unit [expr {$high / double($dbu)}] $donor [expr {[lindex $best 0] / double($dbu)}] \
            [expr {[lindex $best 1] / double($dbu)}]]
        set chosen [lreplace $chosen $donor $donor $best]
        set high $best_high
    }
    puts [format "spares: a fix in %s within %.1f um of 95%% of its registers" $unit [expr {$high / double($dbu)}]]
}

# clk_cfg flop groups at the sites beside the registers of that clock, spread out in the same way
set cfg_squares [dict create]
set cfg_xs {}
set cfg_ys {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_root [$inst findITerm CLK]] ne "clk_cfg"} continue
    lassign [$inst getLocation] x y
    lappend cfg_xs $x
    lappend cfg_ys $y
    set column [expr {($x - [$core xMin]) / $pitch}]
    set row [expr {($y - [$core yMin]) / $pitch}]
    foreach dx {-2 -1 0 1 2} {
        foreach dy {-2 -1 0 1 2} { dict set cfg_squares [expr {$column + $dx}],[expr {$row + $dy}] 1 }
    }
}
if {![llength $cfg_xs]} { error "spares: no register on clk_cfg" }
set cfg_place [list [spare_median $cfg_xs] [spare_median $cfg_ys]]
set beside {}
set index 0
foreach site $chosen {
    lassign $site x y
    set key [expr {($x - [$core xMin]) / $pitch}],[expr {($y - [$core yMin]) / $pitch}]
    lappend beside [list $index [spare_distance $site $cfg_place] [dict exists $cfg_squares $key]]
    incr index
}
set beside [lsort -real -index 1 $beside]
set cfg_sites [list [lindex $beside 0 0]]
set pool [lmap item $beside { if {![lindex $item 2]} continue; lindex $item 0 }]
if {[llength $pool] < $spare_cfg_flop_sites} { set pool [lmap item $beside { lindex $item 0 }] }
while {[llength $cfg_sites] < $spare_cfg_flop_sites} {
    set best -1
    set best_distance -1
    foreach index $pool {
        if {$index in $cfg_sites} continue
        set distance Inf
        foreach taken $cfg_sites {
            set distance [expr {min($distance, [spare_distance [lindex $chosen $index] [lindex $chosen $taken]])}]
        }
        if {$distance > $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    lappend cfg_sites $best
}

# fixed cells in the way, by row
set row_step [expr {round($row_height * $dbu)}]
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_step} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

proc spare_row {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} { return $row }
    }
    return ""
}

# a run of cells side by side on the row at y, on the free stretch nearest x
proc spare_fits {x y width} {
    global taken
    set row [spare_row $x $y]
    if {$row eq "" || [[$row getBBox] xMax] < $x + $width} { return "" }
    foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} { return "" }
    }
    return $row
}

proc spare_place_run {cells x y} {
    global taken core
    set site [expr {round($::site_width * $::dbu)}]
    set width 0
    foreach inst $cells { incr width [[$inst getMaster] getWidth] }
    set start [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site) * $site}]
    # rows nearest first, then along each row
    set row ""
    set wanted $y
    for {set shift 0} {$shift < 9 && $row eq ""} {incr shift} {
        set y [expr {$wanted + ($shift % 2 ? 1 : -1) * (($shift + 1) / 2) * $::row_step}]
        for {set step 0} {$step < 200 && $row eq ""} {incr step} {
            set x [expr {$start + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
            set row [spare_fits $x $y $width]
        }
    }
    if {$row eq ""} {
        error "spares: no row holds [llength $cells] cells near ([expr {$start / double($::dbu)}], [expr {$wanted / double($::dbu)}])"
    }
    foreach inst $cells {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
    }
    dict lappend taken $y [list [expr {$x - $width}] $x]
}

proc spare_inst {master name} {
    set inst [odb::dbInst_create $::block [spare_master $master] $name]
    $inst setSourceType DIST
    return $inst
}

# a flop group: a clock gate with its enables tied low, on the clock's net, and flops with every input tied low
proc spare_flop_group {prefix clock tie_net} {
    set gate [spare_inst $::spare_clock_gate ${prefix}_gate]
    [$gate findITerm CLK] connect [[$::block findBTerm $clock] getNet]
    [$gate findITerm ENA] connect $tie_net
    [$gate findITerm SE] connect $tie_net
    set gated [odb::dbNet_create $::block ${prefix}_clock]
    [$gate findITerm GCLK] connect $gated
    set cells [list $gate]
    for {set index 0} {$index < $::spare_flops_per_gate} {incr index} {
        set flop [spare_inst $::spare_flop ${prefix}_flop_$index]
        [$flop findITerm CLK] connect $gated
        foreach pin {D SI SE} { [$flop findITerm $pin] connect $tie_net }
        lappend cells $flop
    }
    return $cells
}

# each site: the gates and their tie cell on the nearest row, a clk_core flop group on the row above where the site
# has one, a clk_cfg group on the row below
set site_index 0
foreach site $chosen {
    lassign $site x y
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_step) * $row_step}]
    set prefix [format "%s_%02d" $spare_prefix $site_index]
    set tie [spare_inst $spare_tie ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    foreach {master count} $spare_gates {
        for {set index 0} {$index < $count} {incr index} {
            set gate [spare_inst $master ${prefix}_[string tolower [regsub {x\d+$} $master ""]]_$index]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie_net }
            }
            $gate setDoNotTouch 1
            lappend cells $gate
        }
    }
    spare_place_run $cells $x $y
    if {$site_index in $core_flop_sites} {
        spare_place_run [spare_flop_group ${prefix}_core clk_core $tie_net] $x [expr {$y + $row_step}]
    }
    if {$site_index in $cfg_sites} {
        spare_place_run [spare_flop_group ${prefix}_cfg clk_cfg $tie_net] $x [expr {$y - $row_step}]
    }
    # repair leaves the gates, the tie cell and its net alone; the flops and clock gates stay free for the tree builder
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    incr site_index
}
set count 0
set sites_file [open $build/spares.tsv w]
puts $sites_file "instance\tcell\tx\ty"
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    puts $sites_file [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}]]
    incr count
}
close $sites_file
puts "spares: $count cells at $spare_sites sites, clk_cfg flops at sites [lsort -integer $cfg_sites]"
