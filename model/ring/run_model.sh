#!/bin/bash
# Run one ring model

set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: run_model.sh LABEL MODEL EXPECTED [NAME=VALUE ...], EXPECTED is - or a violation" >&2
  exit 2
fi

label=$1
model=$2
expected=$3
shift 3

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD_DIR:-$here/../../build/ring}
limit=${TIME_LIMIT:-300}

# Pick the deadlock rule: the message model has no clock, the pipeline model always has
# a next cycle, so it counts a state that only repeats itself as stuck.
case $model in
  ring_messages) deadlock=stuck ;;
  ring_pipeline) deadlock=stuttering ;;
  *) echo "$label: FAIL, unknown model $model"; exit 2 ;;
esac

# Use one thread when a violation is expected, so that the same trace comes back.
if [ "$expected" = "-" ]; then
  threads=${THREADS:-2}
else
  threads=1
fi

mkdir -p "$build"
source_file=$build/$label.m
log=$build/$label.log
cp "$here/$model.m" "$source_file"

# Set the constants of this run
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $name: " "$source_file"; then
    echo "$label: FAIL, $model has no constant $name"
    exit 2
  fi
  sed -i "s/^  $name: [^;]*;/  $name: $value;/" "$source_file"
done

echo "$label: generating the verifier of $model${*:+ with $*}"
rumur --threads "$threads" --deadlock-detection "$deadlock" --output "$build/$label.c" "$source_file"

echo "$label: compiling"
gcc -O2 -mcx16 -o "$build/$label" "$build/$label.c" -lpthread

echo "$label: exploring, limit $limit s"
start=$(date +%s)
set +e
timeout "$limit" "$build/$label" > "$log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 || true)
violation=$(grep -A 2 'error trace for' "$log" | sed -n 3p | sed 's/^[[:space:]]*//' || true)

# Judge the run
if [ $status -eq 124 ]; then
  echo "$label: FAIL, no verdict within $limit s ($log)"
  exit 1
fi
if [ "$expected" = "-" ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "$label: PASS, $states in $seconds s"
    exit 0
  fi
  echo "$label: FAIL, ${violation:-exit status $status} ($log)"
  grep -E 'cover .* not hit' "$log" || true
  exit 1
fi
if [ $status -eq 1 ] && printf '%s\n' "$violation" | grep -qF "$expected"; then
  echo "$label: PASS, caught as expected: $violation ($states)"
  exit 0
fi
echo "$label: FAIL, expected \"$expected\" but got \"${violation:-exit status $status}\" ($log)"
exit 1
