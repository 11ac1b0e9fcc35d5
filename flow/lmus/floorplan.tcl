set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }
proc snap {value step} { expr {round($value / $step) * $step} }

# starting area, every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach {flop scan} $scan_flop_map {
        if {[string match ${flop}_* [$master getName]]} {
            set master [$db findMaster [string map [list $flop $scan] [$master getName]]]
        }
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# core w by h with h + 2m = 1.5 (w + 2m), so h = 1.5 w + m and 1.5 w^2 + m w = area
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set margin_term [expr {2 * ($die_aspect - 1.0) * $core_margin}]
set core_width [expr {(-$margin_term + sqrt($margin_term ** 2 + 4 * $die_aspect * $core_area)) / (2 * $die_aspect)}]
set core_width [snap $core_width [expr {2 * $site_width}]]
if {[info exists frozen_core_width]} {
    puts [format "floorplan: core width %.3f from the netlist, %.3f frozen" $core_width $frozen_core_width]
    set core_width $frozen_core_width
}
set core_height [snap [expr {$die_aspect * $core_width + $margin_term}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f, die %.3f x %.3f" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin

proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
}

set banks {}
set tables {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {$cell eq $bank_cell} {
        if {![regexp "${bank_name_pattern}\\D*(\\d+)|(\\d+)\\D*${bank_name_pattern}" [$inst getName] -> after before]} {
            error "no subband number in [$inst getName]"
        }
        dict set banks [expr {$after ne "" ? $after : $before}] $inst
    } elseif {$cell eq $table_cell} {
        lappend tables $inst
    }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || [llength $tables] != 1} {
    error "expected subbands 0 to 7 and one table, found [dict keys $banks] and [llength $tables]"
}

# two columns of four banks against each other, the outer one an east strip away from the edge
set bank [dict get $banks 0]
set bank_width [um [[$bank getMaster] getWidth]]
set bank_height [um [[$bank getMaster] getHeight]]
set gap [expr {min($bank_gap, ($core_height - 4 * $bank_height - 2 * $bank_edge_clearance) / 3.0)}]
if {$gap < $macro_halo} {
    set gap $macro_halo
}
set stack_height [expr {4 * $bank_height + 3 * $gap}]
if {$stack_height > $core_height} {
    error "bank stack of $stack_height um does not fit the core height of $core_height um"
}
set outer_x [snap [expr {$core_right - $east_strip - $bank_width}] 0.108]
set inner_x [expr {$outer_x - $bank_width}]
set stack_y [expr {$core_bottom + ($core_height - $stack_height) / 2}]
for {set index 0} {$index < 4} {incr index} {
    set y [snap [expr {$stack_y + $index * ($bank_height + $gap)}] 0.048]
    place_fixed [dict get $banks $index] $inner_x $y R0
    place_fixed [dict get $banks [expr {$index + 4}]] $outer_x $y MY
}

# the throughput table's pins face east from the west edge
set table [lindex $tables 0]
set table_height [um [[$table getMaster] getHeight]]
place_fixed $table $core_left [snap [expr {$core_bottom + ($core_height - $table_height) / 2}] 0.048] MY

# rows, taps and keep-outs
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $pdn_strap_width -pitch $pdn_strap_pitch -offset [expr {$pdn_strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
# the stack's default cut pitch breaks via spacing on the upper layers, and more than four columns under a strap
# make its M7 pads wider than the layer's 0.64 um
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 4

# M8 straps only over the macros, where there are no rails: over a rail the grid builder drops the stack up to M9
define_pdn_grid -name macros -macro -cells [list $bank_cell $table_cell] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M8 -width $pdn_strap_width -pitch $pdn_macro_strap_pitch \
    -offset [expr {$pdn_macro_strap_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 4
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

# the M8 straps are supply pins as well, beside the M9 ones that the grid made
set strap_layer [[[ord::get_db] getTech] findLayer M8]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set bterm [lindex [$net getBTerms] 0]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $strap_layer || [$box getWireShapeType] ne "STRIPE"} continue
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $strap_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $pin setPlacementStatus FIRM
        }
    }
}

# pins
proc port_names {pattern} {
    lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        $bterm getName
    }]
}
set half [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names gram_*] -region right:*
set_io_pin_constraint -pin_names [port_names cmd_*] -region top:0-$half
set_io_pin_constraint -pin_names [port_names res_*] -region top:$half-$die_width
set_io_pin_constraint -pin_names [port_names axi_*] -region bottom:$pin_corner_reach-$die_width
set_io_pin_constraint -pin_names [concat [port_names clk_*] [port_names rst_*]] -region bottom:0-$pin_corner_reach
set_io_pin_constraint -pin_names [port_names scan_*] -region left:0-$pin_corner_reach
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
