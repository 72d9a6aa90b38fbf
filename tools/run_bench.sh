#!/bin/bash
# Runs every run of the testbench in the four-state simulator, then the reset
# and restart runs again from a random start state, and fails if any fails.
set -u
cd "$(dirname "$0")/.."

out=build/tb/runs
mkdir -p "$out"
threads=${THREADS:-4}
seed=${SEED:-1}
status=0

mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

run() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$(date +%s.%N)
    timeout 1200 poppy sim --threads "$threads" -f tb/gtu_tb.f --top gtu_tb --seed "$seed" "$@" +period_ns=1 > "$log" 2>&1
    local code=$?
    local last=$(grep -v '^\s*$' "$log" | tail -1)
    local seconds=$(echo "$(date +%s.%N) - $start" | bc)
    if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
        echo "FAIL $name (exit $code, ${seconds}s): $log"
        grep -m 5 -E 'ERROR|Error|error' "$log"
        status=1
    else
        printf 'pass %s (%.1fs)\n' "$name" "$seconds"
    fi
}

# every run of the sign-off list, from unknown registers and memories
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    run "$name" $plusargs
done

# the trigger count's saturation, which sets the count by a state deposit and so
# stays out of the sign-off list
run test=saturate -D STATE_DEPOSIT +test=saturate

# resets and run restart from a random start state of the design and its memories
for plusargs in "+test=reset_core" "+test=reset_fabric" "+test=reset_both" "+test=restart"; do
    name=$(echo "$plusargs" | tr -d '+')-random-state
    run "$name" --two-state=random:"$seed" --two-state-module gtu $plusargs
    name=$(echo "$plusargs" | tr -d '+')-random-memory
    run "$name" -initreg random:"$seed" $plusargs
done

exit $status
