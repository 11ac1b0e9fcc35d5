# the five units with the mutated sequencer as one word-level netlist, whose multipliers free_products.py cuts out
read_slang --top core_model --ignore-assertions ICGx1_ASAP7_75t_R.v lmus_tables_pkg.sv lmus_clock_gate.sv lmus_lane.sv lmus_pivot.sv lmus_regfile.sv lmus_loader.sv seq_mutant.sv core.sv
hierarchy -top core_model
proc
flatten
memory_map -formal

# gated registers become enabled ones, so that one clock drives every register
opt_expr -mux_undef
opt -fast
formalff -declockgate
opt_clean
select -assert-none t:$dlatch t:$dlatchsr t:$adlatch t:$aldff t:$adff t:$dffsr
stat -width
write_rtlil word.il
