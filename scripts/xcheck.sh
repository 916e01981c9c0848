#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$1
rtl_dir=$2
shift 2
mkdir -p "$work"

# RTL AS VERILOG
rtl_files="$rtl_dir/cgn_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v /cgn_pkg.sv | tr '\n' ' ')"
XCHECK_RTL="$rtl_files" OUTPUT="$work/cgn_top.v" \
    yosys -q -l "$work/rtl_verilog.log" -c "$root/tests/xcheck/rtl_verilog.tcl" > /dev/null

# SIMULATION
# XCHECK_TB can name another testbench, such as a patched copy of this one.
testbench=${XCHECK_TB:-$root/tests/xcheck/xcheck_tb.sv}
[[ -f $testbench ]] || { echo "xcheck: 0 passed, 1 failed (no testbench $testbench)"; exit 1; }
iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb "$testbench" \
    "$root"/tests/models/asap7_*.v "$root"/macros/*.v "$work/cgn_top.v" > "$work/build.log" 2>&1
vvp -n "$work/xcheck.vvp" "$@" > "$work/run.log" 2>&1
grep -E "^(PASS|FAIL|xcheck)" "$work/run.log"

# A run that ends without its summary counts as failed.
summary=$(grep -E "^xcheck .*: [0-9]+ passed, [0-9]+ failed" "$work/run.log") || {
    echo "xcheck: 0 passed, 1 failed (no result, see $work/run.log)"
    exit 1
}
[[ $summary == *", 0 failed" ]]
