#!/usr/bin/env bash
# Test step runner
# Each argument is NAME=COMMAND. Every step runs, and the last line counts them.
set -u

passed=0
failed=0
failed_names=""
mkdir -p build/test-logs

for step in "$@"; do
    name="${step%%=*}"
    command="${step#*=}"
    log="build/test-logs/${name}.log"
    start=$(date +%s)
    echo "== ${name}: ${command}"
    if bash -c "${command}" >"${log}" 2>&1; then
        status="PASS"
        passed=$((passed + 1))
    else
        status="FAIL"
        failed=$((failed + 1))
        failed_names="${failed_names} ${name}"
    fi
    end=$(date +%s)
    tail -n 15 "${log}"
    echo "== ${name}: ${status} in $((end - start)) s (log ${log})"
done

if [ "${failed}" -ne 0 ]; then
    echo "failed steps:${failed_names}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
