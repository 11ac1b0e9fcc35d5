proc scan_twin {master_name} {
    foreach {flop scan} $::scan_flop_map {
        if {[string match ${flop}_* $master_name]} {
            return [string map [list $flop $scan] $master_name]
        }
    }
    return ""
}

# a chained flop: every scan flop but the spare cells, which stay out of the chains until an ECO uses them
proc scan_flop {inst} {
    expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match ${::spare_prefix}_* [$inst getName]]}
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
    # synthesis drives the tied scan outputs through buffers from tie cells, which the chains leave without a load
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        $iterm disconnect
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $inst
        } elseif {[string match BUF* $master] && [$iterm isOutputSignal]} {
            set source [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$source ne "NULL" && [llength [$source getBTerms]] == 0} {
                set loads 0
                foreach load [$source getITerms] {
                    if {[$load isInputSignal]} { incr loads }
                }
                set driver [$source getFirstOutput]
                if {!$loads && $driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$driver getInst]
                    odb::dbNet_destroy $source
                }
            }
        }
    }
    return $net
}

# chains by location: each clock's flops in columns of equal count, each column bottom to top
proc scan_stitch_chains {} {
    set block [ord::get_db_block]
    set flops [dict create clk_core {} clk_cfg {}]
    foreach inst [$block getInsts] {
        if {![scan_flop $inst]} continue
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

proc scan_is_repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# a clock net's flops and the nets below it, each branch a list {x y net}
proc scan_clock_fanout {net} {
    set flops {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match ${::spare_prefix}_* [$inst getName]]} continue
        if {[string match SDFH* $master] && $pin eq "CLK"} {
            lappend flops $inst
            continue
        }
        if {[scan_is_repeater $inst] && $pin eq "A"} {
            set output [$inst findITerm Y]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            set output [$inst findITerm GCLK]
        } else {
            continue
        }
        if {[$output getNet] ne "NULL"} { lappend branches [list {*}[$inst getLocation] [$output getNet]] }
    }
    list $flops $branches
}

# index and distance of the location nearest the cursor, -1 for none
proc scan_nearest {cursor locations} {
    lassign $cursor x y
    set best -1
    set best_distance 0
    set index 0
    foreach location $locations {
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    list $best $best_distance
}

# depth first through the tree, taking next whichever branch or leaf lies nearest the last flop taken (the cursor),
# and each leaf's flops as a nearest-neighbour path
proc scan_tree_order {net cursor_name} {
    upvar $cursor_name cursor
    lassign [scan_clock_fanout $net] flops branches
    set order {}
    while {[llength $flops] || [llength $branches]} {
        lassign [scan_nearest $cursor [lmap item $branches { lrange $item 0 1 }]] branch branch_distance
        lassign [scan_nearest $cursor [lmap member $flops { $member getLocation }]] flop flop_distance
        if {$flop >= 0 && ($branch < 0 || $flop_distance <= $branch_distance)} {
            while {[llength $flops]} {
                set flop [lindex [scan_nearest $cursor [lmap member $flops { $member getLocation }]] 0]
                lappend order [lindex $flops $flop]
                set cursor [[lindex $flops $flop] getLocation]
                set flops [lreplace $flops $flop $flop]
            }
        } else {
            set next [lindex $branches $branch 2]
            set branches [lreplace $branches $branch $branch]
            lappend order {*}[scan_tree_order $next cursor]
        }
    }
    return $order
}

proc scan_leaf {flop} {
    [[$flop findITerm CLK] getNet] getName
}

# flops in chain order from a scan_in port, following each scan input back to the flop or port behind it
proc scan_chain_members {chain successors} {
    set members {}
    set flop [dict get $successors "scan_in\[$chain\]"]
    while {$flop ne "" && [llength $members] < [dict size $successors]} {
        lappend members $flop
        set flop [expr {[dict exists $successors [$flop getName]] ? [dict get $successors [$flop getName]] : ""}]
    }
    return $members
}

proc scan_leaf_changes {members} {
    set changes 0
    for {set index 1} {$index < [llength $members]} {incr index} {
        if {[scan_leaf [lindex $members $index]] ne [scan_leaf [lindex $members [expr {$index - 1}]]]} { incr changes }
    }
    return $changes
}

# chains again after the clock tree, in the tree's order, so that consecutive flops share a leaf buffer or sit on
# leaves close in the tree and the shift paths need little hold padding
proc scan_restitch_by_leaf {} {
    set block [ord::get_db_block]
    set chains [expr {$::core_chains + $::cfg_chains}]

    # the old order and the ends of each chain
    set successors [dict create]
    set flop_count 0
    foreach inst [$block getInsts] {
        if {![scan_flop $inst]} continue
        incr flop_count
        set net [[$inst findITerm SI] getNet]
        for {set depth 0} {$depth < 32} {incr depth} {
            if {$net eq "NULL"} { error "scan: [$inst getName] has an open scan input" }
            set port [lindex [$net getBTerms] 0]
            if {$port ne "" && [$port getIoType] eq "INPUT"} {
                dict set successors [$port getName] $inst
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} { error "scan: net [$net getName] has no driver" }
            if {[string match SDFH* [[[$driver getInst] getMaster] getName]]} {
                dict set successors [[$driver getInst] getName] $inst
                break
            }
            if {![scan_is_repeater [$driver getInst]]} { error "scan: [$inst getName] is fed through [[$driver getInst] getName]" }
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    set heads {}
    set tails {}
    set old_changes {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend old_changes [scan_leaf_changes [scan_chain_members $chain $successors]]

        # the net that reaches the first scan input from scan_in, through the port's own buffers
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        while {1} {
            set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
            if {[lsearch -exact [lmap iterm $loads { [$iterm getMTerm] getName }] SI] >= 0} break
            if {[llength $loads] != 1 || ![scan_is_repeater [[lindex $loads 0] getInst]]} {
                error "scan: scan_in\[$chain\] reaches no scan input"
            }
            set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
        lappend heads $net

        # the first input of the buffers that serve scan_out alone, the scan_out buffer among them
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set entry ""
        while {1} {
            set driver [$net getFirstOutput]
            set loads [expr {[llength [$net getBTerms]] + [llength [$net getITerms]] - 1}]
            if {$driver eq "NULL" || $loads != 1 || ![scan_is_repeater [$driver getInst]]} break
            set entry [[$driver getInst] findITerm A]
            set net [$entry getNet]
        }
        if {$entry eq ""} { error "scan: scan_out\[$chain\] has no buffer of its own" }
        lappend tails $entry
    }

    # the new order, cut into each clock's chains
    set orders {}
    foreach clock {clk_core clk_cfg} {
        set port [$block findBTerm $clock]
        lassign [$port getFirstPinLocation] found x y
        set cursor [list $x $y]
        dict set orders $clock [scan_tree_order [$port getNet] cursor]
    }
    set ordered [expr {[llength [dict get $orders clk_core]] + [llength [dict get $orders clk_cfg]]}]
    if {$ordered != $flop_count} { error "scan: the clock trees reach $ordered of $flop_count scan flops" }
    set members {}
    foreach {clock count} [list clk_core $::core_chains clk_cfg $::cfg_chains] {
        set order [dict get $orders $clock]
        set total [llength $order]
        for {set column 0} {$column < $count} {incr column} {
            set chain [lrange $order [expr {$column * $total / $count}] [expr {($column + 1) * $total / $count - 1}]]
            # a synchronizer's first stage never drives scan_out, so the last other flop takes its place
            set last [expr {[llength $chain] - 1}]
            while {$last >= 0 && [string match $::synchronizer_first_stage [[lindex $chain $last] getName]]} { incr last -1 }
            if {$last < 0} { error "scan: a chain on $clock holds synchronizer stages alone" }
            set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
            lappend members $clock $chain
        }
    }

    # every scan input and scan_out path off its old net, then on in the new order
    set touched {}
    foreach inst [$block getInsts] {
        if {![scan_flop $inst]} continue
        set input [$inst findITerm SI]
        lappend touched [[$input getNet] getName]
        $input disconnect
    }
    foreach entry $tails {
        lappend touched [[$entry getNet] getName]
        $entry disconnect
    }
    set chain 0
    set total_changes 0
    foreach {clock chain_members} $members {
        set previous [lindex $heads $chain]
        foreach inst $chain_members {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block "[$inst getName]_scan"] }
            set previous [$output getNet]
        }
        [lindex $tails $chain] connect $previous
        set changes [scan_leaf_changes $chain_members]
        incr total_changes $changes
        puts "scan: chain $chain on $clock, [llength $chain_members] flops, $changes leaf changes, [lindex $old_changes $chain] before"
        incr chain
    }

    # nets that fed the old scan inputs and now feed nothing go, with the buffers that drove them alone
    set removed_nets 0
    set removed_cells 0
    set pending [lsort -unique $touched]
    while {[llength $pending]} {
        set net [$block findNet [lindex $pending end]]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        if {[llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {![scan_is_repeater $inst]} { error "scan: [$inst getName] is left driving nothing" }
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            incr removed_cells
            if {$input ne "NULL"} { lappend pending [$input getName] }
        }
        odb::dbNet_destroy $net
        incr removed_nets
    }
    puts "scan: $chain chains restitched by leaf, $total_changes leaf changes, [::tcl::mathop::+ {*}$old_changes] before,\
        $removed_cells buffers and $removed_nets nets of the old order removed"
}
