# run-time copies of the kit's RVT cell models for every flavor in the netlists
if {[llength $argv] != 2} {
    puts stderr "usage: tclsh cell_models.tcl STDCELL_DIR OUT_DIR"
    exit 2
}
lassign $argv source_dir out_dir
set flavors {R L SL}

set sources [lsort [glob -nocomplain $source_dir/asap7sc7p5t_*_RVT_*.v]]
if {[llength $sources] != 5} {
    puts stderr "cell models: expected five RVT model files in $source_dir, found [llength $sources]"
    exit 1
}
file mkdir $out_dir

# the primitives appear in several files, so they are taken out and kept once
set primitives [dict create]
set cells ""
foreach path $sources {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    set kept {}
    set name ""
    foreach line [split $text \n] {
        if {$name eq "" && [regexp {^primitive\s+(\w+)} $line -> name]} {
            set block {}
        }
        if {$name eq ""} {
            lappend kept $line
            continue
        }
        lappend block $line
        if {[string match endprimitive* $line]} {
            if {![dict exists $primitives $name]} { dict set primitives $name [join $block \n] }
            set name ""
        }
    }
    set text [join $kept \n]
    # flop outputs get 20 ps, so that a flop behind a clock gate or a clock buffer never samples data launched
    # by the same edge in a zero-delay run
    if {[string match *_SEQ_* $path]} {
        regsub -all {\n(\s*)buf \((QN?), } $text "\n\\1buf #0.02 (\\2, " text
    }
    append cells $text \n
}
append cells "`timescale 1ns/10ps\n"
foreach name {TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    append cells "module ${name}_ASAP7_75t_R;\nendmodule\n"
}

set handle [open $out_dir/primitives.v w]
puts $handle [join [dict values $primitives] \n]
close $handle
foreach flavor $flavors {
    set handle [open $out_dir/cells_$flavor.v w]
    puts $handle [regsub -all {_ASAP7_75t_R\M} $cells _ASAP7_75t_$flavor]
    close $handle
}
puts "cell models: [llength $sources] files, [dict size $primitives] primitives, flavors $flavors in $out_dir"
