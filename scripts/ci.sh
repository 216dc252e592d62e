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

# Revision 2: the ECO's patches apply, and its function checks run on the
# patched copies beside the base's
eco_config=signoff/impulse_canceller_eco1.toml
make eco-sources > "$out/eco_sources.log" 2>&1
eco_sources=$?
if [ "$eco_sources" -eq 0 ]; then
    signoff run "$eco_config" --only lock,design,bench,coverage,mutants --out "$out/eco_function" \
        > "$out/eco_function.log" 2>&1 &
    eco_job=$!
    make eco-coincidence > "$out/eco_coincidence.log" 2>&1 &
    coincidence_job=$!
fi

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

cat "$out/eco_sources.log"
record "revision 2 patches apply" $eco_sources
if [ "$eco_sources" -eq 0 ]; then
    wait "$eco_job"
    status=$?
    cat "$out/eco_function.log"
    record "revision 2 sign-off lock, design, bench, coverage and mutants" $status
    wait "$coincidence_job"
    status=$?
    tail -4 "$out/eco_coincidence.log"
    record "revision 2 clearing write against an abandon (make eco-coincidence)" $status
fi

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
