#!/usr/bin/env bash
# The SLVT share and four-state checks on good and bad inputs: netlists over and under the SLVT
# limit, and the RTL with and without the reset term on the pipeline's stage loads
#
#   tests/test_checks.sh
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
    tail -n 4 <<< "$output" | sed 's/^/    /'
}

expect "SLVT share under the limit" 0 "SLVT share 25.0%" \
    python3 checks/slvt_share.py tests/cases/slvt_share_under.v
expect "SLVT share over the limit" 1 "SLVT share 66.7%" \
    python3 checks/slvt_share.py tests/cases/slvt_share_over.v
expect "SLVT share of a missing netlist" 1 "SLVT SHARE FAIL: no file" \
    python3 checks/slvt_share.py tests/cases/no_such_netlist.v

# Without the reset term the stage valid flops keep their unknown power-up state until the
# pipeline has run through.
cp -r rtl "$work/rtl"
sed -i 's/\.load(valid_in\[n-1\] && !rst_q)/.load(valid_in[n-1])/' "$work/rtl/izola_vector_pipe.sv"
if cmp -s rtl/izola_vector_pipe.sv "$work/rtl/izola_vector_pipe.sv"; then
    failed=$((failed + 1))
    echo "FAIL four-state run without the stage reset: the edit did not apply"
else
    expect "four-state run of the RTL" 0 "XPROP PASS on the rtl" \
        python3 checks/xprop.py rtl --work "$work/good"
    expect "four-state run without the stage reset" 1 "hdr_out_valid is unknown" \
        python3 checks/xprop.py rtl --rtl-dir "$work/rtl" --work "$work/bad"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
