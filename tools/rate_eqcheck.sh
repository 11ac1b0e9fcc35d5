#!/bin/bash
# the rate unit ignores the pivot event's fields in cycles without the event, run by 'make rate-check': its synthesized
# netlist is proved equivalent, after a reset, to the RTL as written and to the RTL of scripts/mutant_proof/
# rate_masked.sv, the same unit with those fields held at zero while piv_valid is low. Registers are free (matched by
# behaviour, not by name), the core reset is an input like any other after the first reset, scan_en is held at 0, and
# the throughput table is compared at its pins.
# RATE_FILES: the rate unit's sources; MASKED: the wrapper; WORK and NAME: where; DESIGN_SETUP: for the libraries.
set -euo pipefail

name=${NAME:-rate-check}
work=$(realpath -m "$WORK")/$name
threads=${THREADS:-8}
rm -rf "$work"
mkdir -p "$work/in"
libraries=$(echo 'source $env(DESIGN_SETUP); puts [join $slow_libs]' | tclsh)
lib_options=$(printf -- '--lib %s ' $libraries)

# the candidate: the rate unit through synthesis; the goldens: its RTL, and its RTL behind the wrapper
gatesyn --top lmus_rate $lib_options --threads "$threads" --same-polarity --stages "$work/in/stages" \
    -o "$work/in/net.v" $RATE_FILES > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 2; }
gatesyn ref --top lmus_rate $lib_options -o "$work/in/rate.v" --findings "$work/findings_rate.txt" $RATE_FILES \
    > "$work/ref_rate.log" 2>&1 || { tail -20 "$work/ref_rate.log"; exit 2; }
gatesyn ref --top rate_masked $lib_options -o "$work/in/masked.v" --findings "$work/findings_masked.txt" \
    $RATE_FILES "$MASKED" > "$work/ref_masked.log" 2>&1 || { tail -20 "$work/ref_masked.log"; exit 2; }

libraries_yaml=$(printf "'%s', " $libraries)
for golden in rate masked; do
    top=lmus_rate
    [ $golden = masked ] && top=rate_masked
    golden_x=free
    if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$work/findings_$golden.txt"; then
        golden_x=dont_care
    fi
    cat > "$work/job_$golden.yaml" <<YAML
input_paths:
  - ['in/$golden.v', 'in/$golden.v.boxes']
  - ['in/net.v', 'in/$golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: 'lmus_rate'
liberty_files: [${libraries_yaml%, }]
registers: free
mode: reset
golden_x: $golden_x
coarse_cells: true
clock: [clk]
reset: {core_rst: 1}
reset_cycles: 4
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $((threads / 2 > 0 ? threads / 2 : 1))
budget_wall_s: ${EQCHECK_SECONDS:-1800}
report_json: report_$golden.json
log_file: eqcheck_$golden.log
YAML
done

# both side by side; each exit code: 0 equivalent, 1 not equivalent, anything else no answer
cd "$work"
set +e
eqcheck --config job_rate.yaml > eqcheck_rate.out 2>&1 &
rate_pid=$!
eqcheck --config job_masked.yaml > eqcheck_masked.out 2>&1
masked=$?
wait $rate_pid
rate=$?
set -e
grep -h "Verdict" eqcheck_rate.out eqcheck_masked.out || true
if [ $rate -ne 0 ]; then
    echo "rate-check: FAIL, $name: the netlist is not proved equal to the rate unit's RTL (code $rate)"
    exit 2
fi
case $masked in
    0) echo "rate-check: PASS, $name: the rate unit's outputs do not depend on the pivot event's fields in cycles" \
            "with piv_valid low, after any reset, without bound" ;;
    1) echo "rate-check: FAIL, $name: an output of the rate unit depends on a pivot field without its valid bit" \
            "(not equivalent to the unit with those fields held at zero)" ;;
    *) echo "rate-check: FAIL, $name: no answer (code $masked)" ;;
esac
exit $masked
