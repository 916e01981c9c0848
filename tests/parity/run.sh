#!/bin/bash
# Usage: tests/parity/run.sh WORK [TOP_NETLIST BANK_NETLIST]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${1:?work folder}
top_netlist=${2:-}
bank_netlist=${3:-}
mkdir -p "$work/logs"

# DESIGN
# The RTL, or the top netlist around four copies of the bank netlist with models of the kit's cells.
if [[ -n $top_netlist ]]; then
    [[ -f $top_netlist && -f $bank_netlist ]] || { echo "FAIL: netlists not found"; echo "parity: 0 passed, 1 failed"; exit 1; }
    FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} OUTPUT=$work/cells.v yosys -q -c tests/scan/cell_models.tcl \
        > "$work/cells.log" 2>&1
    printf 'module %s; endmodule\n' FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL \
        FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L > "$work/physical.v"
    design="$work/cells.v $work/physical.v tests/models/asap7_icg.v macros/*.v $top_netlist $bank_netlist"
    seeds="+verilator+rand+reset+2 +verilator+seed+1"
else
    design="$(python3 -c "import json; print(' '.join(json.load(open('designs/cgn_top.json'))['files']))") \
        macros/*.v tests/models/asap7_icg.v tests/models/asap7_and.v tests/models/asap7_ao21.v"
    seeds=""
fi

# BUILD
# The SRAM backdoor is bound in this build only, so the sign-off bench never reaches inside the design.
if ! verilator --binary --timing -j 3 --build-jobs 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-PINMISSING --x-initial unique \
        --top-module cgn_top_tb -Mdir "$work/obj" $design tb/cgn_tb_pkg.sv tb/cgn_top_tb.sv \
        tests/parity/sram_backdoor.sv > "$work/build.log" 2>&1; then
    echo "FAIL: build stopped, see $work/build.log"
    echo "parity: 0 passed, 1 failed"
    exit 1
fi

# RUNS
passed=0
failed=0
for test in parity_check parity_drop; do
    log=$work/logs/$test.log
    timeout 900 "$work/obj/Vcgn_top_tb" +test=$test +period_ns=1 $seeds > "$log" 2>&1
    if grep -q "^BENCH PASS" "$log"; then
        echo "PASS $test"
        passed=$((passed + 1))
    else
        echo "FAIL $test: $(grep -m1 -E "ERROR|FAIL" "$log")"
        failed=$((failed + 1))
    fi
done
echo "parity: $passed passed, $failed failed"
(( failed == 0 ))
