#!/usr/bin/env bash
# checks/shift_checked.tcl on one database with the shift SDC and with a copy that also holds
# scan_en at 1, which must leave the gated scan flops unchecked and fail
#
#   tests/test_shift_checked.sh DB
set -uo pipefail
cd "$(dirname "$0")/.."

db=${1:?usage: tests/test_shift_checked.sh DB}
if [ ! -f "$db" ]; then
    echo "test_shift_checked: no database $db"
    exit 1
fi

passed=0
failed=0
expect() {
    local name=$1 status=$2 pattern=$3 sdc=$4
    output=$(IZOLA_DB=$db IZOLA_SDC=$sdc IZOLA_CORNER=SS \
        openroad -no_splash -exit -threads 4 checks/shift_checked.tcl 2>&1)
    actual=$?
    if [ "$actual" -eq "$status" ] && grep -q -- "$pattern" <<< "$output"; then
        passed=$((passed + 1))
        echo "pass $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name (exit $actual, expected $status and '$pattern')"
    fi
    grep -E '^(scan flops|unchecked pins|SHIFT CHECK)' <<< "$output" | sed 's/^/    /'
}

expect "shift SDC" 0 "SHIFT CHECK PASS" constraints/izola_acl_shift.sdc
expect "scan_en held at 1" 1 "unchecked pins: [1-9]" tests/cases/shift_scan_en_held.sdc

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
