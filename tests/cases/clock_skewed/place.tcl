source $::env(DESIGN_SETUP)
set_thread_count 4
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [lrange [corner_libs SS] 0 end-2] { read_liberty $lib }
read_verilog tests/cases/clock_skewed/lmus.v
link_design $design_top

initialize_floorplan -die_area {0 0 30 30} -core_area {2.16 2.16 27.84 27.84} -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_initial_place -density 0.3
detailed_placement
write_db $::env(OUT_DB)
