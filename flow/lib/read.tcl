source $::env(DESIGN_SETUP)
set build $::env(STAGE_DIR)
file mkdir $build
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
