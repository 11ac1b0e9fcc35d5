#!/bin/bash
# equivalence of the globally placed netlist with the RTL, run by 'make eqcheck'
set -euo pipefail

top=lmus
work=$(realpath -m "$BUILD")/eqcheck
rm -rf "$work"
mkdir -p "$work/in"
libraries=$(echo 'source $env(DESIGN_SETUP); puts [join $slow_libs]' | tclsh)

# the reference, without the scan outputs that stitching drives
gatesyn ref --top $top $(printf -- '--lib %s ' $libraries) --remove-port scan_out -o "$work/in/ref.v" \
    --findings "$work/findings.txt" $RTL_FILES \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# the candidate, with the scan outputs turned into inner wires
python3 - "$BUILD/gplace/gplace.v" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s*(\[15:0\])\s*scan_out;", r"wire \1 scan_out;", body)
open(sys.argv[2], "w").write(head + ");" + body)
PYTHON
cp -r "$BUILD/synth/stages" "$work/in/stages"

# an x of the RTL, such as a read past the end of an array, may take any value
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
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk_core, clk_cfg]
reset: {rst_core_n: 0, rst_cfg_n: 0}
reset_cycles: 4
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
YAML

cd "$work"
eqcheck --config job.yaml
