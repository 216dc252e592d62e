#!/usr/bin/env bash
# ============================================================================
# run_cases.sh  The hand-off check fails on its bad inputs
# ============================================================================

set -u
cases=tests/cases/handoff
out=$BUILD_DIR/cases/handoff
good=$BUILD_DIR/handoff
mkdir -p "$out"
failed=0

if [ ! -f "$good/impulse_canceller.lef" ]; then
    echo "FAIL  handoff: no hand-off set in $good, run make handoff first"
    exit 1
fi

for case in "$cases"/*.case; do
    name=$(basename "$case" .case)
    expect=$(sed -n 's/^# expect: //p' "$case")
    views=$out/$name
    rm -rf "$views"
    if ! corner=$($PYTHON "$cases"/bad_view.py "$case" "$good" "$views"); then
        echo "FAIL  handoff/$name: the bad views could not be written"
        failed=1
        continue
    fi
    log=$out/$name.log
    if env $corner HANDOFF_MODELS="$views" HANDOFF_LEF="$views/impulse_canceller.lef" \
        HANDOFF_REPORTS="$views" $OPENROAD flow/handoff_check.tcl > "$log" 2>&1; then
        echo "FAIL  handoff/$name: the check passed"
        failed=1
    elif ! grep -qE "^FAIL  $expect" "$log"; then
        echo "FAIL  handoff/$name: the check failed without '$expect'"
        tail -3 "$log"
        failed=1
    else
        echo "PASS  handoff/$name: $(grep -m1 -E "^FAIL  $expect" "$log")"
    fi
done

# The flat timing of the hand-off set fails on a clock that is too fast
# and on a SPEF that leaves a loaded net out.
flat=$out/flat
mkdir -p "$flat"
sed 's/^create_clock -name clk -period 8.6950 /create_clock -name clk -period 8.0000 /' \
    "$good/impulse_canceller_func_slow.sdc" > "$flat/period.sdc"
awk '/^\*D_NET/ && !done { skip = 1; done = 1 } skip && /^\*END/ { skip = 0; next } !skip' \
    "$good/impulse_canceller_slow.spef" > "$flat/dropped_net.spef"
for name in period dropped_net; do
    case $name in
        period)      extra="HANDOFF_SDC=$flat/period.sdc";         expect="setup -" ;;
        dropped_net) extra="HANDOFF_SPEF=$flat/dropped_net.spef";  expect="1 loaded nets unannotated" ;;
    esac
    log=$flat/$name.log
    if env $extra HANDOFF_MODE=func HANDOFF_CORNER=slow $OPENROAD scripts/handoff_flat.tcl > "$log" 2>&1; then
        echo "FAIL  handoff/flat_$name: the check passed"
        failed=1
    elif ! grep -qE "^handoff_flat: func +slow .*$expect" "$log"; then
        echo "FAIL  handoff/flat_$name: the check failed without '$expect'"
        tail -3 "$log"
        failed=1
    else
        echo "PASS  handoff/flat_$name: $(grep -m1 '^handoff_flat: func' "$log")"
    fi
done

exit $failed
