#!/bin/bash
# Usage: tests/depth/run_depths.sh WORK [--selftest] [DEPTH ...]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${1:?work folder}
shift
selftest=0
if [[ ${1:-} == --selftest ]]; then
    selftest=1
    shift
fi
depths=${*:-8 16 32}
tests=${DEPTH_TESTS:-"workload latency alloc fullload ageing logstall logring flood registers resets random_start
       clearstall parity_check parity_drop
       logreopen logclosed fifostall flushedge clearready clearowed hairpinstack timeoutrate
       clearreclose packerrate"}
if (( selftest )); then
    tests=logstall
fi
mkdir -p "$work"

# The depth is a parameter of cgn_bank only. Verilator sets parameters of the top module alone and takes
# no defparam below it, so each build compiles a copy of the bank with its default changed.
passed=0
failed=0
for depth in $depths; do
    build=$work/depth$depth
    rm -rf "$build"
    mkdir -p "$build/logs"
    sed "s/parameter int EVENT_QUEUE_DEPTH = [0-9]*/parameter int EVENT_QUEUE_DEPTH = $depth/" rtl/cgn_bank.sv \
        > "$build/cgn_bank.sv"
    if [[ $(grep -c "parameter int EVENT_QUEUE_DEPTH = $depth\$" "$build/cgn_bank.sv") != 1 ]]; then
        echo "FAIL depth $depth: no EVENT_QUEUE_DEPTH default to override in rtl/cgn_bank.sv"
        failed=$((failed + 1))
        continue
    fi
    files=$(python3 -c "import json; print(' '.join(json.load(open('designs/cgn_top.json'))['files']))" \
        | sed "s#rtl/cgn_bank.sv#$build/cgn_bank.sv#")

    # BUILD
    if ! verilator --binary --timing -j 3 --build-jobs 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
            -Wno-ZERODLY -DEVENT_QUEUE_DEPTH=$depth --top-module cgn_top_tb -Mdir "$build/obj" $files macros/*.v \
            tests/models/asap7_icg.v tests/models/asap7_and.v tests/models/asap7_ao21.v tb/cgn_tb_pkg.sv tb/cgn_top_tb.sv tests/parity/sram_backdoor.sv \
            > "$build/build.log" 2>&1; then
        echo "FAIL depth $depth: build stopped, see $build/build.log"
        failed=$((failed + 1))
        continue
    fi

    # RUNS
    for test in $tests; do
        extra=""
        [[ $test == random_start ]] && extra="+seed=7"
        (( selftest )) && extra="+queue_expect=$((depth - 3))"
        log=$build/logs/$test.log
        timeout 900 "$build/obj/Vcgn_top_tb" +test=$test $extra +period_ns=1 +verilator+error+limit+100 \
            > "$log" 2>&1
        peak=$(grep -o "event_queue_peak_bank[0-3] [0-9]*" "$log" | awk '{print $2}' | paste -sd/)
        if grep -q "^BENCH PASS" "$log"; then
            echo "PASS depth $depth $test (queue peak by bank $peak)"
            passed=$((passed + 1))
        else
            echo "FAIL depth $depth $test: $(grep -m1 -E "%Error|BENCH FAIL" "$log" | cut -c1-200)"
            failed=$((failed + 1))
        fi
    done
done
echo "event queue depth: $passed passed, $failed failed"
(( failed == 0 ))
