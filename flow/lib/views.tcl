source [file join [file dirname [info script]] read.tcl]
read_db $::env(PREVIOUS_DB)
source [file join [file dirname [info script]] rc.tcl]
set corner [lindex $corners 0]

extract_parasitics -ext_model_file $rc_rules

# abstract, netlist and parasitics, from the first corner's session
if {![info exists ::env(VIEW_SDC)]} {
    write_spef $build/lmus.spef
    write_abstract_lef -bloat_occupied_layers $build/lmus.lef
    write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build/lmus.v
    exit
}

# timing model of one mode at this corner
set name $::env(VIEW_NAME)
set spef $build/work/$name.spef
file mkdir $build/work
write_spef $spef
read_sdc $::env(VIEW_SDC)
read_spef $spef
file delete $spef
write_timing_model -library_name $name -cell_name $design_top $build/$name.lib

# the corner's conditions as the kit's first library of the corner states them
set kit_lib [lindex [set ${corner}_libs] 0]
set channel [open |[list zcat -f $kit_lib]]
set kit_text [read $channel]
close $channel
foreach key {process temperature voltage} {
    if {![regexp "\\mnom_$key\\s*:\\s*(\[-0-9.\]+)" $kit_text -> value]} { error "views: no nom_$key in $kit_lib" }
    dict set conditions $key $value
}
if {![regexp {\mdefault_operating_conditions\s*:\s*"?(\w+)} $kit_text -> condition_name]} {
    error "views: no default_operating_conditions in $kit_lib"
}

set channel [open $build/$name.lib]
set text [read $channel]
close $channel
foreach key {process temperature voltage} {
    if {![regexp "\\mnom_$key\\s*:\\s*(\[-0-9.\]+)" $text -> value] || $value != [dict get $conditions $key]} {
        error "views: $name.lib states a nom_$key other than the kit's [dict get $conditions $key]"
    }
}

# the writer states the nominal conditions only, so the kit's named condition goes in too, with a comment line
set at [string first "  lu_table_template" $text]
set line_end [string first \n $text]
if {$at < 0 || [string first operating_conditions $text] >= 0} { error "views: unexpected library header in $name.lib" }
set comment [format "/* %s mode at the %s corner (%s), %g V %g C, from %s */\n" $::env(MODE) $corner \
    [lindex [split $name _] end] [dict get $conditions voltage] [dict get $conditions temperature] $::env(PREVIOUS_DB)]
set group [format "  operating_conditions (%s) {\n    process : %g;\n    temperature : %g;\n    voltage : %g;\n  }\n" \
    $condition_name [dict get $conditions process] [dict get $conditions temperature] [dict get $conditions voltage]]
append group "  default_operating_conditions : $condition_name;\n"
set channel [open $build/$name.lib w]
puts -nonewline $channel [string range $text 0 $line_end]$comment[string range $text $line_end+1 $at-1]
puts -nonewline $channel $group[string range $text $at end]
close $channel
