#!/usr/bin/env bash
# tools/stage_compare.py on small results folders written here: equal folders, a changed
# byte, a file on one side only, a SPEF and a GDS that differ only in their dates and ones
# that differ in a value, a cut GDS, and a missing folder
#
#   tests/test_stage_compare.sh
set -uo pipefail
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0
expect() {
    local name=$1 status=$2 pattern=$3
    shift 3
    output=$("$@" 2>&1)
    actual=$?
    if [ "$actual" -eq "$status" ] && grep -q -- "$pattern" <<< "$output"; then
        passed=$((passed + 1))
        echo "pass $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name (exit $actual, expected $status and '$pattern')"
    fi
    tail -n 3 <<< "$output" | sed 's/^/    /'
}

# A GDS of a HEADER, a BGNLIB with dates, a LIBNAME, a BGNSTR with dates, a STRNAME, a
# BOUNDARY's LAYER and ENDSTR and ENDLIB records: write_gds FILE HOUR LAYER
write_gds() {
    python3 - "$@" <<'PY'
import struct, sys
path, hour, layer = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
def rec(kind, dtype, body=b""):
    return struct.pack(">HBB", 4 + len(body), kind, dtype) + body
dates = struct.pack(">12h", 2026, 12, 24, hour, 0, 0, 2026, 12, 24, hour, 0, 0)
data = (rec(0x00, 2, struct.pack(">h", 600)) + rec(0x01, 2, dates) + rec(0x02, 6, b"LIB\0")
        + rec(0x05, 2, dates) + rec(0x06, 6, b"TOP\0") + rec(0x08, 0)
        + rec(0x0D, 2, struct.pack(">h", layer)) + rec(0x11, 0) + rec(0x07, 0) + rec(0x04, 0))
open(path, "wb").write(data)
PY
}

make_folder() {
    mkdir -p "$1"
    printf 'synthesis\n' > "$1/1_synth.v"
    printf 'placement\n' > "$1/3_place.odb"
    printf '*SPEF "IEEE 1481-1998"\n*DATE "%s"\n*D_NET n1 0.5\n' "$2" > "$1/6_final.spef"
    write_gds "$1/6_final.gds" "$3" 1
}

make_folder "$work/a" "10:00:00" 10
make_folder "$work/b" "11:00:00" 11
compare() { python3 tools/stage_compare.py "$work/a" "$work/$1"; }

expect "equal folders, SPEF and GDS dates aside" 0 "first difference: none" compare b

cp -r "$work/b" "$work/c"
printf 'placemenT\n' > "$work/c/3_place.odb"
expect "one changed byte in placement" 1 "first difference: 3_place.odb" compare c

cp -r "$work/b" "$work/d"
printf 'route\n' > "$work/d/5_route.odb"
expect "a stage only in one folder" 1 "only in B  5_route.odb" compare d

cp -r "$work/b" "$work/e"
sed -i 's/0.5/0.6/' "$work/e/6_final.spef"
expect "a SPEF value changed" 1 "first difference: 6_final.spef" compare e

cp -r "$work/b" "$work/f"
write_gds "$work/f/6_final.gds" 11 2
expect "a GDS layer changed" 1 "first difference: 6_final.gds" compare f

cp -r "$work/b" "$work/g"
head -c 30 "$work/b/6_final.gds" > "$work/g/6_final.gds"
expect "a cut GDS" 2 "truncated GDS" compare g

expect "a missing folder" 2 "not a folder" compare missing

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
