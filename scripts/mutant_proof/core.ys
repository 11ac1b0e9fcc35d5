# the five units with the mutated sequencer and their multipliers cut out (free_products.py), as one netlist of gates
# and flip-flops, kept apart from the miter so that both copies in the miter have one structure
read_rtlil word_free.il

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
