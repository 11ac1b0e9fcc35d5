source $::env(DESIGN_SETUP)
set out $::env(SYNTH_DIR)
set_thread_count $threads

read_liberty $slow_libs
set_dont_use $dont_use_cells

# registers stay by name and polarity for the slice script and the equivalence check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# a simulation model of a macro in the sources stays a black box
set rtl_files [concat {*}$::env(RTL_FILES)]
set boxes {}
foreach file $rtl_files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach cell $macro_cells {
        if {[regexp "module\\s+$cell\\M" $text]} { lappend boxes -blackbox $cell }
    }
}
read_rtl -top $design_top {*}$boxes {*}$rtl_files
link_design $design_top

read_sdc -read_dir /opt/signoff [dict get $mode_sdc func]

# kept clock gates, also those held open
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# high effort for both grades: at 1 GHz the default effort misses the clock by 4% by its own estimate and spends area
# on the miss, where high effort comes within 1% with 1% less area (runs/21-synthesis-effort-1g.rst); at 800 MHz
# high effort builds 1,795 cells fewer (48,529 against 50,324), which the 800 MHz cell goal needs
# (runs/22-release-1.5.rst)
set effort [dict get {lmus high lmus_1g high} $::env(LMUS_GRADE)]
synthesize -effort $effort -stages $out/stages
report_results
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
write_netlist $out/$design_top.v
