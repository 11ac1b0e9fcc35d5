source $::env(DESIGN_SETUP)
set_thread_count 4
set netlist $::env(SCAN_NETLIST)
set lengths_path $::env(CHAIN_LENGTHS)

proc fail {message} {
    puts "scan-chains: FAIL, $message"
    exit 1
}

if {![file readable $netlist]} { fail "cannot read $netlist" }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_verilog $netlist
link_design $design_top
set block [ord::get_db_block]
set masters [lmap inst [$block getInsts] { [$inst getMaster] getName }]
set plain [lsearch -all -inline -regexp $masters {^(DFF|SDFL)}]

# an unused spare flop stays out of the chains, its scan input still on its site's tie cell
proc unused_spare {inst} {
    if {![string match ${::spare_prefix}_* [$inst getName]]} { return 0 }
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}
}
set flops {}
set spares 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[unused_spare $inst]} {
        incr spares
    } else {
        lappend flops $inst
    }
}
puts "scan-chains: read $netlist, [llength $masters] instances, [llength $flops] scan flops and $spares unused spare flops"
if {[llength $plain]} { fail "[llength $plain] flops are not rising-edge scan flops ([lsort -unique $plain])" }

# the port behind a clock pin, through buffers and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next $input }
        }
        if {$next eq ""} { return "" }
        set net [$next getNet]
    }
    return ""
}

# what a net reaches through buffers and inverters: scan inputs of flops and output ports, with the inversions
proc reached {net inversions depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master]} {
            if {$pin eq "SI"} { lappend found [list flop $inst $inversions] }
        } elseif {[regexp {^(BUF|HB|INV)} $master -> kind] && $depth < 16} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                set step [expr {$kind eq "INV" ? 1 : 0}]
                lappend found {*}[reached [$output getNet] [expr {$inversions + $step}] [expr {$depth + 1}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $inversions] }
    }
    return $found
}

# each chain from its scan_in port, scan input to inverted output, up to its scan_out port
set chains [expr {$core_chains + $cfg_chains}]
set seen [dict create]
set traced {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "scan_in\[$chain\] is missing or open" }
    set net [$port getNet]
    set members {}
    set inversions 0
    while {1} {
        set found [reached $net 0 0]
        set next [lsearch -all -inline -index 0 $found flop]
        if {[llength $next] > 1} { fail "chain $chain forks at net [$net getName]" }
        if {[llength $next] == 0} {
            set ending [lsearch -exact -inline -index 1 $found "scan_out\[$chain\]"]
            if {$ending eq ""} { fail "chain $chain stops at net [$net getName] after [llength $members] flops" }
            incr inversions [lindex $ending 2]
            break
        }
        lassign [lindex $next 0] kind inst extra
        if {[dict exists $seen [$inst getName]]} {
            fail "[$inst getName] is in chains [dict get $seen [$inst getName]] and $chain"
        }
        dict set seen [$inst getName] $chain
        lappend members $inst
        incr inversions [expr {$extra + 1}]
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} { fail "chain $chain ends open at [$inst getName]" }
    }
    set roots [lsort -unique [lmap inst $members { clock_root [$inst findITerm CLK] }]]
    if {[llength $roots] != 1} { fail "chain $chain has flops on clocks '$roots'" }
    lappend traced [list $chain [llength $members] [expr {$inversions % 2}] [lindex $roots 0] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
if {[dict size $seen] != [llength $flops]} {
    fail "[expr {[llength $flops] - [dict size $seen]}] scan flops are in no chain"
}

# lengths against the equal split of each clock's flops over its chains
set misses 0
set totals [dict create clk_core 0 clk_cfg 0]
foreach item $traced { dict incr totals [lindex $item 3] [lindex $item 1] }
set handle [open $lengths_path w]
foreach item $traced {
    lassign $item chain length inverted root first last
    if {$chain < $core_chains} {
        set clock clk_core
        set column $chain
        set count $core_chains
    } else {
        set clock clk_cfg
        set column [expr {$chain - $core_chains}]
        set count $cfg_chains
    }
    set total [dict get $totals $clock]
    set expected [expr {($column + 1) * $total / $count - $column * $total / $count}]
    set verdict ok
    if {$root ne $clock || $length != $expected} {
        set verdict MISS
        incr misses
    }
    set polarity [expr {$inverted ? "inverting" : "not inverting"}]
    puts "chain $chain: $length flops on $root, $polarity, expected $expected on $clock, from $first to $last, $verdict"
    puts $handle [format %x [expr {2 * $length + $inverted}]]
}
close $handle

if {$misses} { fail "$misses of $chains chains differ from the plan" }
puts "scan-chains: PASS, $chains chains, [llength $flops] flops, $spares unused spare flops out of them, lengths in $lengths_path"
