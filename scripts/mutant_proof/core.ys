# the five units with the mutated sequencer, as one netlist of gates and flip-flops, kept apart from the miter so
# that both copies in the miter have one structure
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

# registers without a reset start at zero
setundef -zero -init
async2sync
# stops on a register still clocked through a gate
formalff -clk2ff -hierarchy
techmap
opt -fast
simplemap
dffunmap
aigmap
opt_clean
setundef -zero -init
# no undriven signal inside, which the checks would take as an input of each copy of its own
check -assert
stat
rename core_model core_gates
write_rtlil core.il
