#!/bin/bash
# Released RTL check
# Usage: rtl_release_check.sh RTL_DIR OUT_DIR SUMS PATCH... (patches newest first)
set -u

source=$1
out=$2
sums=$3
shift 3

# Copy the RTL
echo "rtl-release: copying $source to $out/rtl"
mkdir -p "$out" && rm -rf "$out/rtl"
cp -R "$source" "$out/rtl" || { echo "rtl-release: FAIL, $source could not be copied"; exit 1; }

# Take the patches out, newest first
for patch in "$@"; do
    log="$out/$(basename "$(dirname "$patch")").log"
    echo "rtl-release: reverse-applying $patch"
    if ! patch -R -d "$out" -p1 --batch --fuzz=0 --no-backup-if-mismatch < "$patch" > "$log" 2>&1; then
        cat "$log"
        echo "rtl-release: FAIL, $patch does not come out of $source"
        exit 1
    fi
done

# Read the release's sums
grep -E '^[0-9a-f]{64}  rtl/' "$sums" | sort -k 2 > "$out/expected.sha256"
expected=$(wc -l < "$out/expected.sha256")
if [ "$expected" -eq 0 ]; then
    echo "rtl-release: FAIL, $sums lists no file"
    exit 1
fi
(cd "$out" && find rtl -type f | sort | xargs -r sha256sum) > "$out/actual.sha256"

# Compare every file both ways
failed=0
while read -r hash file; do
    actual=$(awk -v name="$file" '$2 == name { print $1 }' "$out/actual.sha256")
    if [ -z "$actual" ]; then
        echo "rtl-release: FAIL $file is missing"
        failed=$((failed + 1))
    elif [ "$actual" != "$hash" ]; then
        echo "rtl-release: FAIL $file differs from $sums"
        failed=$((failed + 1))
    fi
done < "$out/expected.sha256"
for file in $(comm -13 <(awk '{ print $2 }' "$out/expected.sha256") <(awk '{ print $2 }' "$out/actual.sha256")); do
    echo "rtl-release: FAIL $file is not in $sums"
    failed=$((failed + 1))
done

if [ "$failed" -ne 0 ]; then
    echo "rtl-release: FAIL, $failed of $expected files differ"
    exit 1
fi
echo "rtl-release: PASS, all $expected files equal $sums once the patches are taken out"
