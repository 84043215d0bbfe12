#!/bin/bash
# Fault runs of the port properties
set -u

cd "$(dirname "$0")/.."
out=${PROPERTIES_OUT:-build/properties_fault}
mkdir -p "$out"

# Build the fault bench
echo "properties: building in $out"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --Mdir "$out/obj" -j 1 \
        --top-module swe_mapper_properties_tb -o bench \
        tb/swe_mapper_properties.sv tb/swe_mapper_properties_tb.sv > "$out/build.log" 2>&1; then
    echo "properties: build failed, see $out/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# Take every property label from the file
names=$(sed -n 's/^ *\([a-z0-9_]*\): assert property.*/\1/p' tb/swe_mapper_properties.sv)
if [ -z "$names" ]; then
    echo "properties: no property found in tb/swe_mapper_properties.sv"
    echo "0 passed, 1 failed"
    exit 1
fi

passed=0
failed=0

# Run legal traffic, which must pass
log="$out/none.log"
"$out/obj/bench" +fault=none +verilator+error+limit+100 > "$log" 2>&1
if grep -q "Assertion failed" "$log" || [ "$(grep "^BENCH" "$log" | tail -1)" != "BENCH PASS" ]; then
    echo "FAIL none: legal traffic broke a property, see $log"
    failed=$((failed + 1))
else
    echo "pass none: legal traffic"
    passed=$((passed + 1))
fi

# Break each rule and expect its own property to fail
for name in $names; do
    log="$out/$name.log"
    "$out/obj/bench" +fault="$name" +verilator+error+limit+100 > "$log" 2>&1
    if grep -q "Assertion failed in [a-z_.]*\.$name:" "$log"; then
        echo "pass $name: fails on its fault"
        passed=$((passed + 1))
    else
        echo "FAIL $name: no failure of its own, see $log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
