#!/usr/bin/env bash
# ============================================================================
# run_cases.sh  Every check fails on its bad input
# ============================================================================

set -u
cases=tests/cases
out=$BUILD_DIR/cases
good=$BUILD_DIR/4_place.odb
mkdir -p "$out"
failed=0

expect_failure() {
    local name=$1 log=$2 pattern=$3
    shift 3
    if "$@" > "$log" 2>&1; then
        echo "FAIL  $name: the check passed"
        failed=1
    elif ! grep -qE "$pattern" "$log"; then
        echo "FAIL  $name: the check failed without '$pattern'"
        tail -3 "$log"
        failed=1
    else
        echo "PASS  $name: $(grep -m1 -E "$pattern" "$log")"
    fi
}

# Cell list
for netlist in "$cases"/cells/*.v; do
    expect_failure "cells/$(basename "$netlist")" "$out/$(basename "$netlist").log" '^FAIL ' \
        $PYTHON scripts/check_cells.py "$netlist" --approved "$BUILD_DIR/cells/approved_cells.txt" \
        $(printf -- '--macro %s ' $SRAM_MASTERS)
done

# Constraints
for sdc in "$cases"/constraints/*.sdc; do
    expect_failure "constraints/$(basename "$sdc")" "$out/$(basename "$sdc").log" '^check_constraints: FAIL' \
        env CHECK_DATABASE="$good" CHECK_SDC="$sdc" $OPENROAD scripts/check_constraints.tcl
done

# Timing exceptions
for sdc in "$cases"/exceptions/*.sdc; do
    expect_failure "exceptions/$(basename "$sdc")" "$out/exceptions_$(basename "$sdc").log" \
        '^list_exceptions: FAIL, .* matches no endpoint' \
        env CHECK_DATABASE="$good" CHECK_SDC="$sdc" $OPENROAD scripts/list_exceptions.tcl
done

# Floorplan and scan
for case in "$cases"/floorplan/*.tcl; do
    name=$(basename "$case" .tcl)
    expect=$(sed -n 's/^# expect: //p' "$case")
    bad=$out/$name.odb
    if ! CASE_GOOD="$good" CASE_FILE="$case" CASE_BAD="$bad" $OPENROAD tests/case_wrapper.tcl > "$out/$name.build.log" 2>&1; then
        echo "FAIL  floorplan/$name: the bad database could not be built"
        tail -3 "$out/$name.build.log"
        failed=1
        continue
    fi
    expect_failure "floorplan/$name" "$out/$name.log" "^FAIL  $expect " \
        bash -c "source '$bad.env'; CHECK_DATABASE='$bad' $OPENROAD scripts/check_floorplan.tcl"
    rm -f "$bad"
done

# Idle power
expect_failure "power/idle_report_high" "$out/idle_report_high.log" '^FAIL idle_to_load_pct' \
    $PYTHON scripts/check_idle_power.py "$cases"/power/load_report.json "$cases"/power/idle_report_high.json

# Idle power above an earlier release's: 0.55 mW of cells against 0.50
expect_failure "power/idle_above_base" "$out/idle_above_base.log" '^FAIL idle_mw' \
    $PYTHON scripts/check_idle_power.py "$cases"/power/load_report.json "$cases"/power/idle_report_base_plus.json \
    --not-above "$cases"/power/idle_report_base.json

# Power breakdown
expect_failure "power/breakdown_total" "$out/breakdown_total.log" '^FAIL idle: the groups sum' \
    $PYTHON scripts/power_breakdown.py "$cases"/power/breakdown_instances.tsv "$cases"/power/breakdown_instances.tsv \
    "$cases"/power/breakdown_branches.tsv --load-report "$cases"/power/breakdown_report.json \
    --idle-report "$cases"/power/breakdown_report_high.json

# Clock branches
bad=$out/clock_buffer_dangling.odb
if CASE_GOOD="$good" CASE_FILE="$cases"/power/clock_buffer_dangling.tcl CASE_BAD="$bad" $OPENROAD tests/case_wrapper.tcl > "$out/clock_buffer_dangling.build.log" 2>&1; then
    expect_failure "power/clock_buffer_dangling" "$out/clock_buffer_dangling.log" '^FAIL  dangling_clock_buffer ' \
        env CHECK_DATABASE="$bad" CHECK_BRANCHES="$out/clock_buffer_dangling.tsv" $OPENROAD scripts/clock_branches.tcl
else
    echo "FAIL  power/clock_buffer_dangling: the bad database could not be built"
    failed=1
fi
rm -f "$bad" "$bad.env"

# Scan shift simulation
for case in "$cases"/scan_sim/*.tcl; do
    name=$(basename "$case" .tcl)
    bad=$out/scan_$name.odb
    if ! CASE_GOOD="$good" CASE_FILE="$case" CASE_BAD="$bad" $OPENROAD tests/case_wrapper.tcl > "$out/scan_$name.build.log" 2>&1; then
        echo "FAIL  scan_sim/$name: the bad database could not be built"
        tail -3 "$out/scan_$name.build.log"
        failed=1
        continue
    fi
    expect_failure "scan_sim/$name" "$out/scan_$name.log" '^scan_shift_sim: FAIL [0-9]+ of 8 chains' \
        env SCAN_DATABASE="$bad" SCAN_OUT="$out/scan_$name" OPENROAD="$OPENROAD" scripts/scan_shift_sim.sh
    rm -f "$bad" "$bad.env"
done
for patch in "$cases"/scan_sim/*.patch; do
    name=$(basename "$patch" .patch)
    expect=$(sed -n 's/^# expect: //p' "$patch")
    expect_failure "scan_sim/$name" "$out/scan_$name.log" "^scan_shift_sim: FAIL (.*, )?$expect" \
        env SCAN_DATABASE="$good" SCAN_OUT="$out/scan_$name" SCAN_PATCH="$patch" OPENROAD="$OPENROAD" \
        scripts/scan_shift_sim.sh
done

# Reset simulation
for patch in "$cases"/reset_sim/*.patch; do
    name=$(basename "$patch" .patch)
    expect_failure "reset_sim/$name" "$out/reset_$name.log" '^reset_tb: [a-z_]+ +X or Z' \
        env RESET_PATCH="$patch" RESET_OUT="$out/reset_$name" PYTHON=$PYTHON scripts/reset_sim.sh
done

# Extraction comparison
expect_failure "correlation/coupling" "$out/extraction_coupling.log" '^compare_extraction: FAIL, 3 nets in common, 4 failures' \
    $PYTHON scripts/compare_extraction.py "$cases"/correlation/reference.spef "$cases"/correlation/coupling.spef
expect_failure "correlation/missing_net" "$out/extraction_missing_net.log" '^FAIL net data_c is in the first file only' \
    $PYTHON scripts/compare_extraction.py "$cases"/correlation/reference.spef "$cases"/correlation/missing_net.spef

# Slack correlation
expect_failure "correlation/report_slack" "$out/correlation_slack.log" '^FAIL setup_slack_func_slow_1p08V_125C_ns' \
    $PYTHON scripts/correlate_timing.py "$cases"/correlation/kit.tsv "$cases"/correlation/signoff.tsv \
    --signoff-report "$cases"/correlation/report_slack.json --constraints "$cases"/correlation
expect_failure "correlation/report_constraints" "$out/correlation_constraints.log" '^FAIL func .* is not the constraints/func.sdc' \
    $PYTHON scripts/correlate_timing.py "$cases"/correlation/kit.tsv "$cases"/correlation/signoff.tsv \
    --signoff-report "$cases"/correlation/report_constraints.json --constraints "$cases"/correlation

# Antenna check of the GDS: the kit's deck still takes the check's edits,
# and stored reports are judged (the run takes half an hour)
if $PYTHON scripts/check_antenna_gds.py --derive-only --out "$out/antenna_gds" > "$out/antenna_derive.log" 2>&1; then
    echo "PASS  antenna_gds/derive: $(tail -1 "$out/antenna_derive.log")"
else
    echo "FAIL  antenna_gds/derive: $(tail -1 "$out/antenna_derive.log")"
    failed=1
fi
# A kit deck whose diode flag reads otherwise (a run-time copy, altered)
fake=$out/antenna_kit/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$fake"
sed 's/area(d) > 0.16 ? 1 : 0/area(d) > 0.2 ? 1 : 0/' \
    "$PDK_ROOT"/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc > "$fake"/antenna.drc
expect_failure "antenna_gds/deck_changed" "$out/antenna_deck_changed.log" \
    "^check_antenna_gds: FAIL, the kit's deck holds .* 0 times" \
    env PDK_ROOT="$out/antenna_kit" $PYTHON scripts/check_antenna_gds.py --derive-only --out "$out/antenna_kit"
expect_failure "antenna_gds/release_1_5" "$out/antenna_release_1_5.log" \
    '^check_antenna_gds: Ant.b_Metal2: 2 markers' \
    $PYTHON scripts/check_antenna_gds.py --lyrdb "$cases"/antenna_gds/release_1_5.lyrdb --out "$out/antenna_gds"
expect_failure "antenna_gds/missing_rule" "$out/antenna_missing_rule.log" \
    '^check_antenna_gds: FAIL, report lacks categories Ant.b_Metal2$' \
    $PYTHON scripts/check_antenna_gds.py --lyrdb "$cases"/antenna_gds/missing_rule.lyrdb --out "$out/antenna_gds"

exit $failed
