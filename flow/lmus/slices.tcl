set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set core [$block getCoreArea]

proc match_rule {rule name} {
    lassign $rule pattern fields formula
    set values [lrange [regexp -inline $pattern $name] 1 end]
    if {![llength $values]} { return "" }
    foreach field $fields value $values { set $field $value }
    list [expr $formula] [dict create {*}[concat {*}[lmap field $fields value $values { list $field $value }]]]
}

# registers by name
set storage {}
set lanes {}
set lane_rows [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set found [match_rule $regfile_rule $name]
    if {$found ne ""} {
        lassign $found bit fields
        lappend storage [list $bit [expr {[dict get $fields context] * 36 + [dict get $fields entry]}] $inst]
        continue
    }
    foreach rule $lane_rules {
        set found [match_rule $rule $name]
        if {$found eq ""} continue
        lassign $found bit fields
        set lane [dict get $fields lane]
        set register $lane,[regsub {\[\d+\][^\[]*$} $name ""]
        if {![dict exists $lane_rows $register]} {
            dict set lane_rows $register [dict size [dict filter $lane_rows key $lane,*]]
        }
        lappend lanes [list $bit $lane [dict get $lane_rows $register] $inst]
        break
    }
}
if {[llength $storage] == 0 || [llength $lanes] == 0} {
    error "slices: found [llength $storage] storage and [llength $lanes] lane registers"
}
set lane_depth 0
foreach lane {0 1} {
    set lane_depth [expr {max($lane_depth, [dict size [dict filter $lane_rows key $lane,*]])}]
}
puts "slices: [llength $storage] storage and [llength $lanes] lane registers, lane depth $lane_depth"

# the slices fill the band between the table and the inner banks, less room for the loader, centred on the die
set inner_left [$core xMax]
set table_right [$core xMin]
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {$cell eq $bank_cell} {
        set inner_left [expr {min($inner_left, [[$inst getBBox] xMin])}]
    } elseif {$cell eq $table_cell} {
        set table_right [expr {max($table_right, [[$inst getBBox] xMax])}]
    }
}
set halo [expr {round($macro_halo * $dbu)}]
set left [expr {$table_right + $halo}]
set right [expr {$inner_left - $halo - round($loader_room * $dbu)}]
set pitch [expr {min(round($slice_pitch * $dbu), ($right - $left) / $slice_count) / $site * $site}]
set widest 0
foreach item [concat $storage $lanes] {
    set widest [expr {max($widest, [[[lindex $item end] getMaster] getWidth])}]
}
if {$pitch < $widest} {
    error "slices: a pitch of [expr {$pitch / double($dbu)}] um is narrower than a register"
}
set left [expr {$right - $slice_count * $pitch}]
set left [expr {[$core xMin] + (($left - [$core xMin]) / $site) * $site}]
set entries 72
set span_rows [expr {($entries + 2 * $lane_depth) * $slice_rows_per_entry}]
set bottom_row [expr {(([$core yMax] - [$core yMin]) / $row_step - $span_rows) / 2}]
puts "slices: pitch [expr {$pitch / double($dbu)}] um from x [expr {$left / double($dbu)}] um, $span_rows rows"

proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == $y} { return $row }
    }
    return ""
}

# fixed cells already in the way, by row
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_step} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

proc free_x {y x width} {
    global taken
    set moved 1
    while {$moved} {
        set moved 0
        foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                set x $high
                set moved 1
            }
        }
    }
    return $x
}

set sites [open $build/slices.tsv w]
puts $sites "instance\tx\ty"
proc place_slice {inst bit row} {
    global block core row_step pitch left bottom_row taken sites dbu
    set y [expr {[$core yMin] + ($bottom_row + $row) * $row_step}]
    set site_row [row_at $y]
    if {$site_row eq ""} { error "slices: no row at [expr {$y / double($dbu)}] for [$inst getName]" }
    set width [[$inst getMaster] getWidth]
    set x [free_x $y [expr {$left + $bit * $pitch}] $width]
    $inst setOrient [$site_row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    puts $sites [format "%s\t%.3f\t%.3f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# lane 1 below, both contexts of the register file stacked, lane 0 above
foreach item $lanes {
    lassign $item bit lane depth inst
    if {$lane == 1} {
        set row [expr {($lane_depth - 1 - $depth) * $slice_rows_per_entry}]
    } else {
        set row [expr {($lane_depth + $entries + $depth) * $slice_rows_per_entry}]
    }
    place_slice $inst $bit $row
}
foreach item $storage {
    lassign $item bit position inst
    place_slice $inst $bit [expr {($lane_depth + $position) * $slice_rows_per_entry}]
}
close $sites
puts "slices: sites written to $build/slices.tsv"
