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
    if ! session=$($PYTHON "$cases"/bad_view.py "$case" "$good" "$views"); then
        echo "FAIL  handoff/$name: the bad views could not be written"
        failed=1
        continue
    fi
    log=$out/$name.log
    if env $session HANDOFF_MODELS="$views" HANDOFF_LEF="$views/impulse_canceller.lef" \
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

# The flat timing of the hand-off set fails on a clock that is too fast,
# on a SPEF that leaves a loaded net out and on a shift budget of one port
# that is 1 ps off the block's own constraints.
flat=$out/flat
mkdir -p "$flat"
sed 's/^create_clock -name clk -period 8.6950 /create_clock -name clk -period 8.0000 /' \
    "$good/impulse_canceller_func_slow.sdc" > "$flat/period.sdc"
awk '/^\*D_NET/ && !done { skip = 1; done = 1 } skip && /^\*END/ { skip = 0; next } !skip' \
    "$good/impulse_canceller_slow.spef" > "$flat/dropped_net.spef"
awk '/^set_input_delay .* -max -add_delay \[get_ports \{scan_in\[3\]\}\]$/ { $2 = sprintf("%.4f", $2 + 0.001) } 1' \
    "$good/impulse_canceller_shift_slow.sdc" > "$flat/shift_budget.sdc"
if cmp -s "$good/impulse_canceller_shift_slow.sdc" "$flat/shift_budget.sdc"; then
    echo "FAIL  handoff/flat_shift_budget: no scan_in[3] budget to alter"
    failed=1
fi
for name in period dropped_net shift_budget; do
    case $name in
        period)       mode=func;  extra="HANDOFF_SDC=$flat/period.sdc";        expect="setup -" ;;
        dropped_net)  mode=func;  extra="HANDOFF_SPEF=$flat/dropped_net.spef"; expect="1 loaded nets unannotated" ;;
        shift_budget) mode=shift; extra="HANDOFF_SDC=$flat/shift_budget.sdc";  expect="FAIL scan_in\[3\] setup" ;;
    esac
    log=$flat/$name.log
    if env $extra HANDOFF_MODE=$mode HANDOFF_CORNER=slow $OPENROAD scripts/handoff_flat.tcl > "$log" 2>&1; then
        echo "FAIL  handoff/flat_$name: the check passed"
        failed=1
    elif ! grep -qE "^handoff_flat: ($mode +slow .*)?$expect" "$log"; then
        echo "FAIL  handoff/flat_$name: the check failed without '$expect'"
        tail -3 "$log"
        failed=1
    else
        echo "PASS  handoff/flat_$name: $(grep -m1 -E "^handoff_flat: ($mode +slow .*)?$expect" "$log")"
    fi
done

exit $failed
