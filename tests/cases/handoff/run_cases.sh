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

exit $failed
