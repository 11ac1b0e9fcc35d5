source $::env(DESIGN_SETUP)
set build $::env(STAGE_DIR)
file mkdir $build
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

# one timing corner by default, both for clock tree and routing
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
define_corners {*}$corners
foreach corner $corners {
    foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
}

# options that the installed tools take beyond OpenROAD's
set clock_tree_options {}
set hold_repair_options {}
if {[info exists ::env(PNR_OPTIONS)]} {
    source $::env(PNR_OPTIONS)
}
