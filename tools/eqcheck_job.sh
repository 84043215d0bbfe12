#!/bin/sh
# Equivalence job for eqcheck
set -eu

# Arguments: work folder, top, netlist, then the RTL sources
work=$1
top=$2
netlist=$3
shift 3

# eqcheck refuses paths through links and inputs beside its job file
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in"/* "$work/eqcheck.log" "$work/report.json"

parameters=""
for parameter in ${EQ_PARAMS:-}; do
    parameters="$parameters -G $parameter"
done

# Take the scan outputs off both sides: the RTL ties them low and the netlist drives them from
# the chains
remove=""
if [ "${EQ_SCAN:-0}" = 1 ]; then
    remove="--remove-port scan_out"
fi

echo "eqcheck: reference of $top from the RTL"
$GATESYN ref --top "$top" --lib "$LIB" $parameters $remove \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; echo "eqcheck: the reference failed"; exit 1; }

if [ "${EQ_SCAN:-0}" = 1 ]; then
    $PYTHON "$(dirname "$0")/netlist_drop_port.py" "$netlist" "$work/in/net.v" scan_out
else
    cp "$netlist" "$work/in/net.v"
fi

# Show what the reference leaves open; the job still holds the netlist to every value
if grep -Eq '^(x|z|undriven|full_case|parallel_case|latch)\b' "$work/in/ref.findings"; then
    echo "eqcheck: findings of the reference:"
    grep -E '^(x|z|undriven|full_case|parallel_case|latch)\b' "$work/in/ref.findings" | head -10
fi

hints=""
if [ -n "${EQ_STAGES:-}" ] && [ -d "$EQ_STAGES" ]; then
    rm -rf "$work/in/stages"
    cp -r "$EQ_STAGES" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

# Held inputs: the functional mode's pins, and scan_en once chains exist
constants="${EQ_CONSTANTS:-}"
if [ "${EQ_SCAN:-0}" = 1 ]; then
    constants="${constants:+$constants, }scan_en: 0"
fi
if [ -n "$constants" ]; then
    constants="constants: {$constants}"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$LIB']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
$constants
$hints
threads: ${EQ_THREADS:-4}
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB

echo "eqcheck: $top netlist $(basename "$netlist") against the RTL"
status=0
(cd "$work" && $EQCHECK --config job.yaml > run.log 2>&1) || status=$?
tail -5 "$work/run.log"
case $status in
    0) echo "eqcheck: PASS, $top is equivalent" ;;
    1) echo "eqcheck: FAIL, $top is not equivalent (see $work/eqcheck.log)"; exit 1 ;;
    2) echo "eqcheck: FAIL, no answer within the budget (see $work/eqcheck.log)"; exit 1 ;;
    *) echo "eqcheck: FAIL, exit $status (see $work/run.log)"; exit 1 ;;
esac
