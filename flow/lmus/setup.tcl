set design_top lmus
# the speed grade, lmus for the 800 MHz block or lmus_1g for the 1 GHz grade, and its clk_core period in ps
set grade $::env(LMUS_GRADE)
set core_period [dict get {lmus 1250 lmus_1g 1000} $grade]
if {$core_period != $::env(LMUS_CORE_PERIOD_PS)} { error "setup: the period of $grade is $core_period ps" }
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# cell flavors, the first gives flops, clock gates and clock buffers
set vt_flavors {LVT RVT SLVT}
set vt_tags {L R SL}
set primary_tag [lindex $vt_tags 0]

# views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap tag $vt_tags { file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef }]
set macro_cells {fakeram_256x64 fakeram7_256x32}
set macro_lefs [lmap cell $macro_cells { file join $platform_dir lef $cell.lef }]
set rc_rules $platform_dir/rcx_patterns.rules
set macro_libs [lmap cell $macro_cells { file join $platform_dir lib NLDM $cell.lib }]
set cell_gds [lmap tag $vt_tags { file join $platform_dir gds asap7sc7p5t_28_${tag}_220121a.gds }]

proc corner_libs {corner} {
    set libs {}
    foreach vt $::vt_flavors {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            lappend libs [lindex [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
        }
    }
    concat $libs $::macro_libs
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

# cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and flops of the other flavors would mix Vt at the clock pins
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDF* DFFASR*}
foreach tag [lrange $vt_tags 1 end] {
    lappend dont_use_cells DFFHQN*_$tag
}

# constraints
set mode_sdc [dict create func constraints/func.sdc shift constraints/shift.sdc]
set flow_mode func

# floorplan
set start_utilization 0.54
# the outline frozen with the RTL at release 1.0, 136.188 x 204.390 um, which later netlists keep
set frozen_core_width 131.868
set die_aspect 1.5
# 8 rows and 40 sites, so rows and tracks keep the die's grid
set core_margin 2.16
set site_width 0.054
set row_height 0.27
set macro_halo 2.0
# rows in the east strip keep 16 um beside the halo, long enough for a tap
set east_strip 18.0
set bank_gap 4.0
set bank_edge_clearance 3.0
set bank_cell fakeram_256x64
set bank_name_pattern {u_bank}
set table_cell fakeram7_256x32
set tap_cell TAPCELL_ASAP7_75t_$primary_tag
set tap_distance 25
set pin_corner_reach 20.0
set pin_hor_layer M4
set pin_ver_layer M5
set signal_layers M2-M7
set place_density 0.65
# power straps, each net's 10 rail pairs apart, so that no point of a memory's M4 supply pins lies more than 2.7 um
# from a via stack of its net
set pdn_strap_width 1.6
set pdn_strap_pitch 5.4
# M8 over the memories keeps twice that: at 5.4 um the grid builder left the memories' VDD pins without a stack
set pdn_macro_strap_pitch 10.8

# scan
set core_chains 15
set cfg_chains 1
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_out_buffer BUFx2_ASAP7_75t_$primary_tag
set synchronizer_first_stage {*.sync_q*}

# slices: each rule is a name pattern, the fields that it captures and the slice (bit of the 36-bit entry) from them
set regfile_rule {
    {u_regfile\.g_context\[(\d+)\]\.g_entry\[(\d+)\]\.g_\w+\.g_quarter\[(\d+)\]\.word_q\[(\d+)\]}
    {context entry quarter index}
    {9 * $quarter + $index}
}
set lane_rules {
    {{g_lane\[(\d+)\]\.u_lane\.(\w+)_(re|im)_q\[(\d+)\]} {lane register part index} {$index + ($part eq "im" ? 18 : 0)}}
    {{g_lane\[(\d+)\]\.u_lane\.(quotient)_q\[(\d+)\]\[(\d+)\]} {lane register term index} {$index + ($term >= 2 ? 18 : 0)}}
}
set slice_count 36
# at most 30 sites a slice, narrowed to fit between the table and the banks
set slice_pitch 1.62
set slice_rows_per_entry 2
set loader_room 8.0

# spare cells for metal-only changes, placed after global placement
set spare_prefix spare
set spare_sites 60
# sites among each control unit's registers, and how many of them hold a clk_core flop group
set spare_unit_sites 6
set spare_unit_flop_sites 4
set spare_gates {INVx2 2 BUFx2 1 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 XOR2x1 1 XNOR2x1 1}
set spare_tie TIELOx1
set spare_clock_gate ICGx1
set spare_flop SDFHx1
set spare_flops_per_gate 8
set spare_core_flop_sites 24
set spare_cfg_flop_sites 4
# the fix that the spares are sized for, in any control unit
set spare_fix_gates 60
set spare_fix_flops 10
set spare_units {u_axil u_seq u_rate u_ingest u_loader u_pivot}
set spare_grid 2.7
# a site needs this many cells in the 8.1 um square around it after global placement
set spare_min_cells 40
# clear of the macro halos and the slice band by this much, and of the core's edge
set spare_keepout 1.0
set spare_edge 1.5
# every core site outside the macros within this of a clk_core flop group's site, in x plus y: the spare plan's 75 um,
# which make spare-check then measures from the flops themselves
set spare_flop_reach 75.0
# a whole fix of gates within this of 95% of each control unit's registers, in x plus y, measured to the sites: the
# spare plan's 70 um, less 5 um, since make spare-check measures to the cells, which stand in a run of about 6 um
# along the row from the site (a fix at 68.0 um by the sites read 70.2 um by the cells in one placement), and on the
# placed and final layouts
set spare_fix_reach 65.0

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# the tree's sink clusters and their drivers, by grade
set clock_leaf_options [dict get {lmus {} lmus_1g {-sink_clustering_buffer BUFx8_ASAP7_75t_L}} $grade]
# the tree builder's bound holds a reserve for routing inside it, so it sits below the 80 ps limit
set clock_skew_bound 60
set clock_root_rule spaced_root
# a memory's clock pin takes 25 fF, on which the wrapper's x1 gate gives a 380 ps slew and comes 160 ps late at SS
set memory_clock_gate ICGx8DC_ASAP7_75t_$primary_tag
# the memories' inputs need 50 ps of hold and have about 290 ps of setup slack at SS, so each memory is clocked a level
# of the tree ahead of the registers around it
set memory_clock_levels_ahead 1
# the gates of the stream and command inputs' registers, a level of the tree ahead as well
set early_port_inputs {gram_* cmd_* res_ready}
set port_gate_levels_ahead 1
set crossing_registers {u_axil.*}
# the early sinks' twin buffers: at 800 MHz a copy of the buffer that they would share, which clocks them as early as it
# and kept 400 hold buffers off the port and memory inputs; at 1 GHz the smallest clock buffer, which saved about
# 0.06 mW of clock power, the grade's binding target
set early_twin [dict get {lmus copy lmus_1g BUFx4_ASAP7_75t_L} $grade]
# at 1 GHz a twin that clocks a memory gate is a strong SLVT buffer, since the gates of the east strip's banks can
# stand 120 um from the leaf they hang above, and the small twin put their clocks 85 to 99 ps from the registers
set memory_twin [dict get {lmus copy lmus_1g BUFx12f_ASAP7_75t_SL} $grade]
set clock_delay_cell BUFx2_ASAP7_75t_L
# setup repair at the clock-tree and routing stages keeps the 3 ps that extraction took from the global-route
# estimate at the worst of the paths within 60 ps, and at 800 MHz the specification's +40 ps at SS above that
set setup_margin [dict get {lmus 43 lmus_1g 3} $grade]
# hold repair keeps what extraction took from either estimate at 99.9% of the registers within 30 ps, the AXI bridge's
# crossing apart; the memories, whose long write-data nets both estimates make too slow, keep 22 ps more
set hold_margin 10
set macro_hold_margin 22
# the constraints' hold uncertainty, to which the memories' margin is added
set hold_uncertainty 8
# the paths between the two clocks keep the 24 ps that extraction took from the estimates at the bridge's registers,
# 14 ps added to the constraints' 33 ps of crossing uncertainty beside the 10 ps that every register keeps
set crossing_hold_uncertainty 33
set bridge_hold_margin 14

# routing
# percent of the slew and load limits kept in hand for extraction
set slew_margin 10
set layer_adjustments {M2 0.15 M3 0.15 M4 0.1 M5 0.1 M6 0.05 M7 0.05}
# 2% of the clk_core period
set route_slack_floor [expr {$core_period / 50}]
# each flavor's own, since the filler placer keeps every row's implant
set fill_cells [concat {*}[lmap tag $vt_tags { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]

# threads
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
