source $::env(DESIGN_SETUP)
read_db $::env(CLOCK_TREE_DB)
set block [ord::get_db_block]

# twelve more buffers ahead of the first memory's clock gate
set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro $inst
        break
    }
}
if {$macro eq ""} { error "no memory in $::env(CLOCK_TREE_DB)" }
set gate [[[[$macro findITerm clk] getNet] getFirstOutput] getInst]
set clock_pin [$gate findITerm CLK]
set net [$clock_pin getNet]
lassign [$gate getLocation] x y
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set index 0} {$index < 12} {incr index} {
    set buffer [odb::dbInst_create $block $master late_clock_$index]
    set next [odb::dbNet_create $block late_clock_net_$index]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $next
}
$clock_pin disconnect
$clock_pin connect $net
puts "memory_clock_late: [$macro getName] clocked through 12 more buffers ahead of [$gate getName]"
write_db $::env(OUT_DB)
