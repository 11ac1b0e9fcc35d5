proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm clk]
        if {$iterm ne "NULL"} { lappend pins $iterm }
    }
    return $pins
}

# each memory is clocked through a clock gate of its own, the gate's clock pin being the memory's sink on the tree
proc macro_clock_gates {} {
    set gates {}
    foreach iterm [macro_clock_pins] {
        set driver [[$iterm getNet] getFirstOutput]
        set inst [$driver getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} {
            error "clock: [[$iterm getInst] getName]/clk is driven by [$inst getName], not by a clock gate"
        }
        lappend gates [list $inst $iterm]
    }
    return $gates
}

# the tree builder gives the memories' gates a tree of their own, clocked well ahead of the registers, so they leave
# before the build and join the register tree after it
proc detach_macro_clocks {} {
    set detached {}
    foreach item [macro_clock_gates] {
        lassign $item gate iterm
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        if {$net eq "NULL"} continue
        lappend detached [list $clock_pin $iterm]
        $clock_pin disconnect
    }
    puts "clock: [llength $detached] memory clock gates taken off the tree"
    return $detached
}

# nets reached from a clock port through buffers alone, none behind a clock gate
proc ungated_clock_nets {port} {
    set block [ord::get_db_block]
    set frontier [list [[$block findBTerm $port] getNet]]
    set reached {}
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            lappend reached $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
        set frontier $next
    }
    return $reached
}

# early sinks hang on a twin of the tree buffer that they would share, fed from its input and placed on it, so that
# the registers below the buffer keep its load; on the buffer itself, five memory gates and three port gates slowed one
# buffer's leaves by 40 ps
proc early_branch {net} {
    global early_branches
    if {[info exists early_branches([$net getName])]} { return $early_branches([$net getName]) }
    set block [ord::get_db_block]
    set buffer [[$net getFirstOutput] getInst]
    set master [$buffer getMaster]
    if {$::early_twin ne "copy"} { set master [[ord::get_db] findMaster $::early_twin] }
    set twin [odb::dbInst_create $block $master "[$buffer getName]_early"]
    set branch [odb::dbNet_create $block "[$net getName]_early"]
    $branch setSigType CLOCK
    [$twin findITerm A] connect [[$buffer findITerm A] getNet]
    [$twin findITerm Y] connect $branch
    $twin setLocation {*}[$buffer getLocation]
    $twin setPlacementStatus PLACED
    set early_branches([$net getName]) $branch
    return $branch
}

# each memory's gate goes beside the memory's clock pin and hangs on the tree above the nearest ungated leaf buffer,
# so the memory is clocked with the registers around it or ahead of them; hung on a leaf net, a far memory slowed that
# leaf's registers
proc attach_macro_clocks {detached port} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaves {}
    foreach net [ungated_clock_nets $port] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr registers }
        }
        if {!$registers} continue
        lassign [[$driver getInst] getLocation] x y
        lappend leaves [list $x $y [$driver getInst]]
    }
    if {![llength $leaves]} { error "clock: no ungated leaf buffer on $port" }
    foreach item $detached {
        lassign $item clock_pin iterm
        lassign [$iterm getAvgXY] found px py
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign $leaf x y buffer
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $buffer
                set best_distance $distance
            }
        }
        set macro [[$iterm getInst] getBBox]
        set outside [expr {$px - [$macro xMin] < [$macro xMax] - $px ? -3 : 3}]
        set gate [$clock_pin getInst]
        $gate swapMaster [[ord::get_db] findMaster $::memory_clock_gate]
        [$iterm getNet] setSigType CLOCK
        set net [[$best findITerm A] getNet]
        for {set level 0} {$level < $::memory_clock_levels_ahead} {incr level} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
        set net [early_branch $net]
        if {$::memory_twin ne "copy"} {
            [[$net getFirstOutput] getInst] swapMaster [[ord::get_db] findMaster $::memory_twin]
        }
        $clock_pin connect $net
        $gate setLocation [expr {$px + $outside * $dbu}] $py
        $gate setPlacementStatus PLACED
        puts [format "clock: %s/clk through %s on %s, above %s %.1f um away" [[$iterm getInst] getName] \
            [$gate getName] [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    }
    detailed_placement
}

# the clock gate whose tree clocks a register, through clock buffers
proc register_gate {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return $inst }
        if {![string match BUF* $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# registers that take an input port through buffers alone
proc port_registers {patterns} {
    set block [ord::get_db_block]
    set registers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set matched 1 }
        }
        if {!$matched} continue
        set frontier [list [$bterm getNet]]
        while {[llength $frontier]} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match BUF* $master]} {
                        lappend next [[$inst findITerm Y] getNet]
                    } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                        dict set registers [$inst getName] $inst
                    }
                }
            }
            set frontier $next
        }
    }
    dict values $registers
}

# the port registers sit at the far end of the tree behind their gates, later than the mean arrival that the input
# delays count from, so hold at the inputs took several buffers a bit; a gate that clocks port registers alone hangs
# a level higher
proc advance_port_gates {patterns levels} {
    set port_flops [port_registers $patterns]
    set gates {}
    foreach flop $port_flops {
        set gate [register_gate $flop]
        if {$gate ne ""} { dict set gates [$gate getName] $gate }
    }
    set moved 0
    dict for {name gate} $gates {
        set total 0
        set captured 0
        foreach flop [gate_registers $gate] {
            incr total
            if {$flop in $port_flops} { incr captured }
        }
        if {$captured < $total} {
            puts "clock: $name kept, $captured of its $total registers take a port"
            continue
        }
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        for {set level 0} {$level < $levels} {incr level} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net eq [$clock_pin getNet]} continue
        set net [early_branch $net]
        $clock_pin disconnect
        $clock_pin connect $net
        puts "clock: $name, $total port registers, on [$net getName]"
        incr moved
    }
    puts "clock: [llength $port_flops] port registers, [dict size $gates] gates, $moved hung higher"
}

# registers below a clock gate, through clock buffers
proc gate_registers {gate} {
    set flops {}
    set frontier [list [[$gate findITerm GCLK] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[string match SDFH* $master]} {
                    lappend flops $inst
                }
            }
        }
        set frontier $next
    }
    return $flops
}

# nets of the tree that feed only other tree cells, from the port down
proc clock_root_nets {port} {
    set roots {}
    foreach net [ungated_clock_nets $port] {
        set trunk 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set trunk 0 }
        }
        if {$trunk} { lappend roots $net }
    }
    return $roots
}

# mean late clock arrival over register clock pins that match a name pattern
proc mean_latency {clock pattern} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {![string match $pattern $name] || [string match *fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {!$count} { error "clock: no $clock register matches $pattern" }
    expr {$total / $count}
}

# clk_cfg reaches its few registers early, so buffers at its pin bring it to the clk_core latency at the crossing
proc balance_crossing {pattern cell first_step} {
    set block [ord::get_db_block]
    set port [$block findBTerm clk_cfg]
    lassign [$port getFirstPinLocation] found x y
    set dbu [$block getDbUnitsPerMicron]
    set first_gap [expr {[mean_latency clk_core $pattern] - [mean_latency clk_cfg $pattern]}]
    set step $first_step
    set added 0
    while {$added < 40} {
        set before [mean_latency clk_cfg $pattern]
        if {[mean_latency clk_core $pattern] - $before < $step / 2} break
        insert_buffer -net [[$port getNet] getName] -buffer_cell $cell -buffer_name clk_cfg_delay -net_name clk_cfg_delay \
            -location [list [expr {$x / double($dbu) + 1.0}] [expr {$y / double($dbu) + 1.0 + $added * 0.27}]]
        estimate_parasitics -placement
        set step [expr {[mean_latency clk_cfg $pattern] - $before}]
        incr added
    }
    puts [format "clock: clk_cfg behind clk_core by %.1f ps at the crossing, %d delay buffers, now %.1f ps" \
        $first_gap $added [expr {[mean_latency clk_core $pattern] - [mean_latency clk_cfg $pattern]}]]
}

# the memories' hold times are large, and the wire from a leaf buffer to the memory's clock pin reads longer once
# extracted than estimated, so hold repair keeps this much more in hand at the memories alone
proc memory_hold_margin {margin} {
    set pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $margin}] $pins
}

# hold on the bridge's crossing paths read up to 24 ps worse once extracted than either estimate, more than at any other
# register, so hold repair keeps that much in hand on the paths between the two clocks alone
proc crossing_hold_margin {margin} {
    foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
        set_clock_uncertainty -hold [expr {$::crossing_hold_uncertainty + $margin}] -from [get_clocks $from] \
            -to [get_clocks $to]
    }
}
