proc scan_twin {master_name} {
    foreach {flop scan} $::scan_flop_map {
        if {[string match ${flop}_* $master_name]} {
            return [string map [list $flop $scan] $master_name]
        }
    }
    return ""
}

# every DFFHQN becomes its SDFH twin, with SE on scan_en and SI open until stitching
# the twin has two more pins, so the instance is made anew under the same name
proc scan_swap_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [$block findNet scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set pins [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $pins { [$flop findITerm $pin] connect $net }
        [$flop findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped"
}

# the port that clocks a register, through buffers and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next $input }
        }
        if {$next eq ""} { return "" }
        set net [$next getNet]
    }
    return ""
}

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    return $net
}

# chains by location: each clock's flops in columns of equal count, each column bottom to top
proc scan_stitch_chains {} {
    set block [ord::get_db_block]
    set flops [dict create clk_core {} clk_cfg {}]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [clock_root [$inst findITerm CLK]]
        if {![dict exists $flops $root]} { error "scan: [$inst getName] is clocked from '$root'" }
        lassign [$inst getLocation] x y
        dict lappend flops $root [list $x $y $inst]
    }
    set buffer_master [[ord::get_db] findMaster $::scan_out_buffer]
    set chain 0
    foreach {clock count} [list clk_core $::core_chains clk_cfg $::cfg_chains] {
        set members [lsort -integer -index 0 [dict get $flops $clock]]
        set total [llength $members]
        for {set column 0} {$column < $count} {incr column} {
            set first [expr {$column * $total / $count}]
            set last [expr {($column + 1) * $total / $count - 1}]
            set order [lmap member [lsort -integer -index 1 [lrange $members $first $last]] { lindex $member 2 }]
            # a synchronizer's first stage never drives scan_out
            while {[string match $::synchronizer_first_stage [[lindex $order end] getName]]} {
                set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
            }
            set previous [scan_port_net $block "scan_in\[$chain\]"]
            foreach inst $order {
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
            }
            set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect [scan_port_net $block "scan_out\[$chain\]"]
            $buffer setLocation {*}[[lindex $order end] getLocation]
            $buffer setPlacementStatus PLACED
            puts "scan: chain $chain on $clock, [llength $order] flops"
            incr chain
        }
    }
}
