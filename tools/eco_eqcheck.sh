#!/bin/sh
# Equivalence of the ECO'd netlist with the patched synthesis, by eqcheck
set -eu

# Arguments: work folder, top, patched synthesized netlist, ECO'd netlist; LIBS holds the
# Liberty files of the cells and macros
work=$1
top=$2
golden=$3
candidate=$4

# eqcheck refuses paths through links and inputs beside its job file
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in"/* "$work/eqcheck.log" "$work/report.json"

# The chains end on scan_out in the layout alone, where synthesis ties it low, so the port is
# taken off both sides
$PYTHON "$(dirname "$0")/netlist_drop_port.py" "$golden" "$work/in/golden.v" scan_out
$PYTHON "$(dirname "$0")/netlist_drop_port.py" "$candidate" "$work/in/candidate.v" scan_out

libraries=""
for lib in $LIBS; do
    libraries="${libraries:+$libraries, }'$lib'"
done

cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
registers: paired
golden_x: free
coarse_cells: true
clock: ['core_clk', 'ctrl_clk']
constants: {test_mode: 0, scan_en: 0}
threads: ${EQ_THREADS:-4}
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB

echo "eqcheck: $top ECO'd netlist $(basename "$candidate") against the patched synthesis"
status=0
(cd "$work" && $EQCHECK --config job.yaml > run.log 2>&1) || status=$?
tail -5 "$work/run.log"
case $status in
    0) echo "eqcheck: PASS, $top is equivalent" ;;
    1) echo "eqcheck: FAIL, $top is not equivalent (see $work/eqcheck.log)"; exit 1 ;;
    2) echo "eqcheck: FAIL, no verdict: a point left undecided or the budget spent (see $work/eqcheck.log)"; exit 1 ;;
    *) echo "eqcheck: FAIL, exit $status (see $work/run.log)"; exit 1 ;;
esac
