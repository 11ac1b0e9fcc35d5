# sources from the run folder, where the mutated sequencer is seq_mutant.sv
read_slang --top schedule_miter --ignore-assertions ICGx1_ASAP7_75t_R.v lmus_tables_pkg.sv lmus_clock_gate.sv lmus_lane.sv lmus_pivot.sv lmus_seq.sv seq_mutant.sv schedule.sv
read_verilog -formal check.v
hierarchy -top schedule_check
proc
flatten

# gated registers become enabled ones, so that one clock drives every register
opt_expr -mux_undef
opt -fast
formalff -declockgate
opt_clean
select -assert-none t:$dlatch t:$dlatchsr t:$adlatch t:$aldff t:$adff t:$dffsr

# free inputs, and registers without a reset start at zero in both copies
setundef -undriven -anyseq
setundef -zero -init
opt_clean

# one AIGER model, the assertion as its output and the assumption as a constraint
memory_map -formal
opt -fast
async2sync
chformal -assume -early
# stops on a register still clocked through a gate
formalff -clk2ff -hierarchy
techmap
opt -fast
simplemap
dffunmap
aigmap
opt_clean
# a constant that the reader left undefined is free too
setundef -anyseq
opt_clean
stat
write_aiger -zinit -map model.aim model.aig
