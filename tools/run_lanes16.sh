#!/bin/bash
# Runs some of the testbench's runs on the design built with LANES = 16, the
# setting that the shipped LANES = 8 does not cover, and fails if any fails.
set -u
cd "$(dirname "$0")/.."

out=build/tb/lanes16
mkdir -p "$out"
threads=${THREADS:-4}
status=0

for plusargs in "+test=workload +lanes=16" "+test=latency" "+test=conflict" "+test=random +seed=1" "+test=enable"; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log="$out/$name.log"
    timeout 1200 poppy sim --threads "$threads" -f tb/gtu_tb.f tb/gtu_lanes16.sv --top gtu_tb_lanes16 \
        --seed 1 $plusargs +period_ns=1 > "$log" 2>&1
    code=$?
    last=$(grep -v '^\s*$' "$log" | tail -1)
    if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
        echo "FAIL $name (exit $code): $log"
        grep -m 5 -E 'ERROR|Error|error' "$log"
        status=1
    else
        echo "pass $name: $(grep -h FIGURE "$log" | tr '\n' ' ')"
    fi
done

exit $status
