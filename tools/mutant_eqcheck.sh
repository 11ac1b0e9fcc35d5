#!/bin/bash
# sequential equivalence of the issue-pick mutant with the design as written, run by 'make mutant-eqcheck': the RTL
# as written is the golden, and the candidate is the synthesized netlist of the RTL with the mutated sequencer.
# Registers are free (matched by behaviour, not by name), both designs are compared after the reset, and scan_en is
# held at 0.
set -euo pipefail

top=lmus
mutant=${MUTANT:-slot-valid}
work=$(realpath -m "$BUILD")/mutant-eqcheck/$mutant
rm -rf "$work"
mkdir -p "$work/in" "$work/rtl" "$work/synth"
libraries=$(echo 'source $env(DESIGN_SETUP); puts [join $slow_libs]' | tclsh)

# the RTL with the mutated sequencer, under its own module name
mutated=()
for file in $RTL_FILES; do
    if [ "$(basename "$file")" = lmus_seq.sv ]; then
        python3 scripts/mutant_proof/mutate.py "$mutant" "$file" "$work/rtl/seq_mutant.sv"
        sed 's/^module lmus_seq_mutant #(/module lmus_seq #(/' "$work/rtl/seq_mutant.sv" > "$work/rtl/lmus_seq.sv"
        rm "$work/rtl/seq_mutant.sv"
        mutated+=("$work/rtl/lmus_seq.sv")
    else
        mutated+=("$file")
    fi
done

# the candidate: the mutated RTL through synthesis
SYNTH_DIR="$work/synth" RTL_FILES="${mutated[*]}" gatesyn tools/synth.tcl > "$work/synth.log" 2>&1 \
    || { tail -20 "$work/synth.log"; exit 1; }
cp "$work/synth/$top.v" "$work/in/net.v"
cp -r "$work/synth/stages" "$work/in/stages"

# the golden: the RTL as written
gatesyn ref --top $top $(printf -- '--lib %s ' $libraries) -o "$work/in/ref.v" --findings "$work/findings.txt" \
    $RTL_FILES > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$work/findings.txt"; then
    golden_x=dont_care
fi

libraries_yaml=$(printf "'%s', " $libraries)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries_yaml%, }]
registers: free
mode: reset
golden_x: $golden_x
coarse_cells: true
clock: [clk_core, clk_cfg]
reset: {rst_core_n: 0, rst_cfg_n: 0}
reset_cycles: 4
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: ${EQCHECK_SECONDS:-1800}
report_json: report.json
log_file: eqcheck.log
YAML

# its exit code: 0 equivalent, 1 not equivalent, anything else no answer
cd "$work"
set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
code=$?
set -e
tail -5 eqcheck.out
case $code in
    0) echo "mutant-block-equivalence: PASS, $mutant: equivalent to the design as written after the reset" ;;
    1) echo "mutant-block-equivalence: FAIL, $mutant: not equivalent to the design as written" ;;
    *) echo "mutant-block-equivalence: FAIL, $mutant: no answer (code $code)" ;;
esac
exit $code
