#!/usr/bin/env bash
# checks/views_check.py ports on one revision's views: alike, a Liberty pin turned round, a port
# missing from the netlist, a cut Liberty file
#
#   tests/test_views_check.sh [build/views/izola_acl]
set -uo pipefail
cd "$(dirname "$0")/.."

views=${1:-build/views/izola_acl}
design=izola_acl
for file in $design.lef ${design}_ss_100c.lib ${design}_ff_0c.lib $design.v ${design}_pg.v; do
    if [ ! -f "$views/$file" ]; then
        echo "test_views_check: no $file in $views; run make views first"
        exit 1
    fi
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Copies of the views, each with one fault
make_copy() {
    mkdir "$work/$1"
    for file in $design.lef ${design}_ss_100c.lib ${design}_ff_0c.lib $design.v ${design}_pg.v; do
        ln -s "$(realpath "$views/$file")" "$work/$1/$file"
    done
}
make_copy good

make_copy turned
rm "$work/turned/${design}_ss_100c.lib"
awk '
    $1 == "pin(\"hdr_out_valid\")" { inside = 1 }
    inside && $1 == "direction" { $0 = "      direction : input;"; inside = 0 }
    { print }
' "$views/${design}_ss_100c.lib" > "$work/turned/${design}_ss_100c.lib"

make_copy missing
rm "$work/missing/$design.v"
sed 's/^\(\s*input\s*\)rst_n;/\1rst_n_removed;/' "$views/$design.v" > "$work/missing/$design.v"

make_copy cut
rm "$work/cut/${design}_ff_0c.lib"
head -c 5000 "$views/${design}_ff_0c.lib" > "$work/cut/${design}_ff_0c.lib"

passed=0
failed=0
expect() {
    local name=$1 status=$2 pattern=$3
    shift 3
    output=$(python3 checks/views_check.py ports "$@" 2>&1)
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

expect "alike" 0 "ports alike" "$work/good"
expect "Liberty pin turned round" 1 "hdr_out_valid: output in .*, input in" "$work/turned"
expect "port missing from the netlist" 1 "rst_n: in .*, not in" "$work/missing"
expect "cut Liberty file" 2 "VIEWS CHECK FAIL" "$work/cut"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
