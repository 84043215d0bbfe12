#!/bin/sh
# Flow log and report checks for CI
set -u

# Arguments: synthesis folder, the flow's log folder, prefix of the stage reports
synth=$1
logs=$2
prefix=$3
failed=0

fail() {
    echo "check: FAIL $*"
    failed=1
}

# Constraints that match nothing: gatesyn warns SDC-002 at a line of an SDC file, laypnr
# STA-0363 to STA-0366 and STA-0471
if [ ! -s "$synth/synth.log" ]; then
    fail "no synthesis log in $synth"
elif grep -q "SDC-002\] [^ ]*\.sdc:" "$synth/synth.log"; then
    fail "synthesis found constraints that match nothing:"
    grep "SDC-002\] [^ ]*\.sdc:" "$synth/synth.log" | head -10
else
    echo "check: pass, every constraint matched in synthesis"
fi

stage_logs=$(ls "$logs"/2_1_floorplan.log "$logs"/3_3_place_gp.log "$logs"/3_4_place_resized.log 2>/dev/null | wc -l)
if [ "$stage_logs" -ne 3 ]; then
    fail "the flow logs are missing from $logs"
elif grep -hE "STA-036[3-6]|STA-0471" "$logs"/*.log > /dev/null; then
    fail "the flow found constraints that match nothing:"
    grep -hE "STA-036[3-6]|STA-0471" "$logs"/*.log | sort -u | head -10
else
    echo "check: pass, every constraint matched in the flow"
fi

# Errors the flow let pass
if grep -hE "^\[ERROR" "$logs"/*.log > /dev/null; then
    fail "the flow logs hold errors:"
    grep -hE "^\[ERROR" "$logs"/*.log | head -10
fi

# Checks on the placed database
report="${prefix}_checks.rpt"
if [ ! -s "$report" ]; then
    fail "no check report $report"
else
    for check in unconstrained port_delays macros placement supply_pins grid_VDD grid_VSS scan_chains; do
        line=$(grep "^check $check " "$report")
        case "$line" in
            "check $check pass"*) echo "check: pass, $check: ${line#check $check pass }" ;;
            "check $check fail"*) fail "$check: ${line#check $check fail }" ;;
            *) fail "$check is missing from $report" ;;
        esac
    done
fi

[ $failed -eq 0 ] && echo "check: flow checks passed" || echo "check: flow checks failed"
exit $failed
