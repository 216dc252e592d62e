#!/usr/bin/env bash
# ============================================================================
# run_tree_cases.sh  The clock-tree check fails on its bad inputs
# ============================================================================

set -u
cases=tests/cases/clock_tree
out=$BUILD_DIR/cases
tree=$BUILD_DIR/5_cts.odb
mkdir -p "$out"
failed=0

if [ ! -f "$tree" ]; then
    echo "FAIL  clock_tree: no tree database $tree"
    exit 1
fi

for case in "$cases"/*.tcl; do
    name=$(basename "$case" .tcl)
    expect=$(sed -n 's/^# expect: //p' "$case")
    bad=$out/tree_$name.odb
    log=$out/tree_$name.log
    if ! CASE_GOOD="$tree" CASE_FILE="$case" CASE_BAD="$bad" $OPENROAD tests/case_wrapper.tcl > "$out/tree_$name.build.log" 2>&1; then
        echo "FAIL  clock_tree/$name: the bad database could not be built"
        tail -3 "$out/tree_$name.build.log"
        failed=1
        continue
    fi
    if bash -c "source '$bad.env'; CHECK_DATABASE='$bad' CHECK_CORNER=slow $OPENROAD scripts/check_clock_tree.tcl" > "$log" 2>&1; then
        echo "FAIL  clock_tree/$name: the check passed"
        failed=1
    elif ! grep -qE "^FAIL  $expect " "$log"; then
        echo "FAIL  clock_tree/$name: the check failed without '$expect'"
        tail -3 "$log"
        failed=1
    else
        echo "PASS  clock_tree/$name: $(grep -m1 -E "^FAIL  $expect " "$log")"
    fi
    rm -f "$bad"
done

exit $failed
