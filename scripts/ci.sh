#!/usr/bin/env bash
# ============================================================================
# ci.sh  Landing checks: function, flow to placement, early sign-off
# ============================================================================
set -uo pipefail

config=signoff/impulse_canceller.toml
out=build/ci
mkdir -p "$out"

# Function checks run beside the flow
signoff run "$config" --only lock,design,bench,coverage,mutants --out "$out/function" \
    > "$out/function.log" 2>&1 &
function_job=$!

# Clearing writes of ABANDON that meet an abandon, beside the rest
make eco-coincidence > "$out/coincidence.log" 2>&1 &
coincidence_job=$!

# fe_rst_n split across the capture of a symbol's last sample
make front-split > "$out/front_split.log" 2>&1 &
split_job=$!

passed=0
failed=0
record() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $1"
    else
        failed=$((failed + 1))
        echo "FAIL $1"
    fi
}

make ci-flow
record "flow through placement, its checks and early sign-off" $?

wait "$function_job"
status=$?
cat "$out/function.log"
record "sign-off lock, design, bench, coverage and mutants" $status

wait "$coincidence_job"
status=$?
tail -4 "$out/coincidence.log"
record "clearing write of ABANDON against an abandon (make eco-coincidence)" $status

wait "$split_job"
status=$?
grep "^front-split" "$out/front_split.log"
record "fe_rst_n at a symbol's last sample, split capture (make front-split)" $status

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
