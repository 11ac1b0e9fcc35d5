# one or two copies of the core's netlist in a check, the inputs shared and free in every cycle
read_rtlil core.il
read_verilog -formal WRAPPER.v
hierarchy -top WRAPPER
proc
flatten
setundef -undriven -anyseq
setundef -zero -init
async2sync
dffunmap
techmap
simplemap
aigmap
opt_clean
setundef -zero -init
stat
write_aiger -zinit -map WRAPPER.aim WRAPPER.aig
