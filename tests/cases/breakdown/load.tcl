source $::env(DESIGN_SETUP)
set_thread_count 4
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_verilog tests/cases/breakdown/lmus.v
link_design $design_top
write_db $::env(OUT_DB)
