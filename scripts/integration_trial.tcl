source $::env(DESIGN_SETUP)
set step $::env(STEP)
set views $::env(VIEWS)
set work $::env(WORK)
set out [open $work/$::env(RESULT) w]

proc record {args} { puts $::out [join $args \t] }

# worst late and early slack through each port, and its latest and earliest arrival; a port held by case analysis
# is untimed, though OpenSTA gives it a slack of 0
proc record_ports {} {
    foreach port [get_ports *] {
        set pin [sta::get_port_pin $port]
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            record port [get_full_name $port] [get_property $port direction] constant constant constant constant
            continue
        }
        set values [list [get_property $pin slack_max] [get_property $pin slack_min]]
        foreach side {max min} {
            set times [lmap edge {rise fall} { get_property $pin arrival_${side}_$edge }]
            lappend values [expr {$side eq "max" ? [lindex [lsort -real $times] end] : [lindex [lsort -real $times] 0]}]
        }
        record port [get_full_name $port] [get_property $port direction] {*}$values
    }
}

proc record_annotation {} {
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} { error "integration: no annotation count" }
    record unannotated $count
}

proc read_kit_cells {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
}

switch $step {
    layout {
        # the abstract beside the kit's technology alone
        set_thread_count $threads
        read_lef $tech_lef
        read_lef $views/lmus.lef
        set master [[ord::get_db] findMaster $design_top]
        if {$master eq "NULL"} { error "integration: no master $design_top in $views/lmus.lef" }
        set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
        record size [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
        foreach term [$master getMTerms] {
            set layers {}
            foreach mpin [$term getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL"} { lappend layers [$layer getName] }
                }
            }
            record pin [$term getName] [string tolower [$term getIoType]] [string tolower [$term getSigType]] \
                [join [lsort -unique $layers] ,]
        }
    }
    netlist {
        # the netlist against the kit's cells, then its parasitics
        set_thread_count $threads
        read_kit_cells
        foreach lib $slow_libs { read_liberty $lib }
        read_verilog $views/lmus.v
        link_design $design_top
        set kept {}
        foreach cell [get_cells *] {
            set master [get_property $cell ref_name]
            if {$master in $fill_cells || $master eq $tap_cell} { lappend kept $master }
        }
        record instances [llength [get_cells *]] [llength $kept]
        foreach port [get_ports *] {
            record port [get_full_name $port] [get_property $port direction]
        }
        read_spef $views/lmus.spef
        record_annotation
    }
    model {
        # a top that instantiates the block by its Liberty, with the kit's cells for the drivers
        foreach lib [set $::env(CORNER)_libs] { read_liberty $lib }
        read_liberty $::env(LIBERTY)
        read_verilog $work/top.v
        link_design lmus_top
        foreach pin [get_pins u_block/*] {
            record pin [get_property $pin name] [get_property $pin direction]
        }
        read_sdc $::env(SDC)
        record_ports
    }
    block {
        # the final database, timed at one corner with the same constraints
        set_thread_count $threads
        set corner $::env(CORNER)
        read_kit_cells
        define_corners $corner
        foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
        read_db $::env(FINAL_DB)
        source flow/lib/rc.tcl
        read_sdc $::env(SDC)
        set spef $work/block_$::env(MODE)_$corner.spef
        extract_parasitics -ext_model_file $rc_rules
        write_spef $spef
        read_spef $spef
        file delete $spef
        record_annotation
        record_ports
    }
}
record end
close $out
