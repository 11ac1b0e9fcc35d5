SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
PNR_RUN = $(PNR_TOOL) -exit
export PNR_OPTIONS := tools/pnr_options.tcl
EQUIV_RUN = bash tools/eqcheck.sh

# an SDC line that names nothing is only a warning in both tools, so their logs are searched for it
UNMATCHED_MESSAGES = -e 'not found' -e 'does nothing'

# the simulator in four states for the own checks, gate-level runs without timing
SIM_RUN = $(SIM_TOOL) sim --threads 4 --timescale 1ns/1ps
SIM_NETLIST_OPTIONS = -nospecify
SIM_TOP = --top
# elaboration alone, with a parameter of the top
SIM_ELAB = $(SIM_TOOL) elab
SIM_PARAMETER = -G
# sequential equivalence of a mutant of the sequencer with the design as written
MUTANT_EQUIV_RUN = bash tools/mutant_eqcheck.sh
# the rate unit against itself with the pivot fields held at zero without their valid bit
RATE_EQUIV_RUN = bash tools/rate_eqcheck.sh
