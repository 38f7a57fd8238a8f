#!/usr/bin/env bash
# checks/pin_compare.py on the base abstract: alike with itself, one moved pin, an unreadable file
#
#   tests/test_pin_compare.sh [build/views/izola_acl/izola_acl.lef]
set -uo pipefail
cd "$(dirname "$0")/.."

lef=${1:-build/views/izola_acl/izola_acl.lef}
if [ ! -f "$lef" ]; then
    echo "test_pin_compare: no abstract at $lef; run make views first"
    exit 1
fi
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# hdr_in_data[100] moves up by one M4 track (0.288 um)
awk '
    $1 == "PIN" && $2 == "hdr_in_data[100]" { inside = 1 }
    inside && $1 == "RECT" { $3 = sprintf("%.3f", $3 + 0.288); $5 = sprintf("%.3f", $5 + 0.288); inside = 0 }
    { print }
' "$lef" > "$work/moved.lef"
head -c 1000 "$lef" > "$work/cut.lef"

passed=0
failed=0
expect() {
    local name=$1 status=$2 pattern=$3
    shift 3
    output=$(python3 checks/pin_compare.py "$@" 2>&1)
    actual=$?
    if [ "$actual" -eq "$status" ] && grep -q -- "$pattern" <<< "$output"; then
        passed=$((passed + 1))
        echo "pass $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name (exit $actual, expected $status and '$pattern')"
    fi
    sed 's/^/    /' <<< "$output"
}

expect "alike with itself" 0 "pins alike" "$lef" "$lef"
expect "one pin moved" 1 "hdr_in_data\[100\]: shape" "$lef" "$work/moved.lef"
expect "cut file" 2 "PIN COMPARE FAIL" "$lef" "$work/cut.lef"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
