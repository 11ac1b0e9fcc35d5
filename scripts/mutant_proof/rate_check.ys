# two copies of the rate unit (rate_check.v), from the run folder, as one AIGER model with the check as its output
read_slang --top lmus_rate --ignore-assertions ICGx1_ASAP7_75t_R.v fakeram7_256x32.v lmus_tables_pkg.sv lmus_clock_gate.sv lmus_sram_256x32.sv lmus_rate.sv
read_verilog -formal rate_check.v
hierarchy -top rate_check
proc
flatten

# gated registers become enabled ones, so that one clock drives every register
opt_expr -mux_undef
opt -fast
formalff -declockgate
opt_clean
select -assert-none t:$dlatch t:$dlatchsr t:$adlatch t:$aldff t:$adff t:$dffsr

# registers without a reset, the memory's words among them, start at zero in both copies
memory_map -formal
opt -fast
setundef -undriven -anyseq
setundef -zero -init
opt_clean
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
stat
write_aiger -zinit -map rate_check.aim rate_check.aig
