#!/usr/bin/env bash
# ============================================================================
# run_cases.sh  The spare-cell check passes on the good database only
# ============================================================================

set -u
cases=tests/cases/spares
out=$BUILD_DIR/cases/spares
good=${CHECK_DATABASE:-$BUILD_DIR/final.odb}
record=${CHECK_RECORD:-$BUILD_DIR/reports/spare_cells.tsv}
mkdir -p "$out"
failed=0

for file in "$good" "$record"; do
    if [ ! -f "$file" ]; then
        echo "FAIL  spares: no $file"
        exit 1
    fi
done

if CHECK_DATABASE="$good" CHECK_RECORD="$record" $OPENROAD scripts/check_spares.tcl > "$out/good.log" 2>&1; then
    echo "PASS  spares/good: $(grep -m1 '^check_spares: ' "$out/good.log")"
else
    echo "FAIL  spares/good: the check failed on $good"
    grep -m5 -E '^(FAIL|Error)' "$out/good.log"
    failed=1
fi

for case in "$cases"/*.tcl; do
    name=$(basename "$case" .tcl)
    expect=$(sed -n 's/^# expect: //p' "$case")
    bad=$out/$name.odb
    log=$out/$name.log
    if ! CASE_GOOD="$good" CASE_FILE="$case" CASE_BAD="$bad" $OPENROAD tests/case_wrapper.tcl > "$out/$name.build.log" 2>&1; then
        echo "FAIL  spares/$name: the bad database could not be built"
        tail -3 "$out/$name.build.log"
        failed=1
        continue
    fi
    if bash -c "source '$bad.env'; CHECK_DATABASE='$bad' CHECK_RECORD='$record' $OPENROAD scripts/check_spares.tcl" > "$log" 2>&1; then
        echo "FAIL  spares/$name: the check passed"
        failed=1
    elif ! grep -qE "^FAIL  $expect " "$log"; then
        echo "FAIL  spares/$name: the check failed without '$expect'"
        tail -3 "$log"
        failed=1
    else
        echo "PASS  spares/$name: $(grep -m1 -E "^FAIL  $expect " "$log")"
    fi
    rm -f "$bad"
done

exit $failed
