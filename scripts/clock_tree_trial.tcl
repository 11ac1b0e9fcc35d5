source $::env(DESIGN_SETUP)
set_thread_count 4
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(PLACED_DB)
source flow/lib/rc.tcl
read_sdc [dict get $mode_sdc func]

# a stock tree, only to exercise the clock tree check
clock_tree_synthesis
detailed_placement
write_db $::env(OUT_DB)
