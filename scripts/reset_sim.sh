#!/usr/bin/env bash
# ============================================================================
# reset_sim.sh  Four-state reset simulation of the RTL
# ============================================================================
set -uo pipefail

build=${BUILD_DIR:-build/impulse_canceller}
out=${RESET_OUT:-$build/reset_sim}
patch_file=${RESET_PATCH:-}
design=${RESET_DESIGN:-design.json}
timeout=${RESET_TIMEOUT:-600}
python=${PYTHON:-python3}
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$(date +%s)

fail() {
    echo "reset_sim: FAIL $* ($(($(date +%s) - start)) s)"
    exit 1
}

for tool in iverilog vvp timeout patch "$python"; do
    command -v "$tool" > /dev/null || fail "no $tool"
done
version=$(iverilog -V 2>&1 | head -1)
[[ $version == "Icarus Verilog version 13."* ]] || fail "Icarus Verilog 13 expected, found: $version"

# Sources, patched under the output folder for a bad-input run
rtl_files=$($python -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || fail "no file list in $design"
masters=$($python -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$design") \
    || fail "no macro list in $design"
rm -rf "$out/source"
mkdir -p "$out/source"
for file in $rtl_files tests/reset_tb.sv; do
    [ -f "$file" ] || fail "no $file"
    mkdir -p "$out/source/$(dirname "$file")"
    cp "$file" "$out/source/$file"
done
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || fail "no $patch_file"
    patch -p0 -d "$out/source" < "$patch_file" > "$out/patch.log" 2>&1 || fail "$patch_file does not apply, see $out/patch.log"
fi

# Kit memory models, with the two-port core from its ideal model
models=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for master in $masters; do
    models+=("$sram_models/$master.v")
done
for file in "${models[@]}"; do
    [ -f "$file" ] || fail "no $file"
done

# Clock gate and clock multiplexer cells
cat > "$out/clock_cells.v" <<'EOF'
module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @(CLK or GATE)
    if (!CLK) enable <= GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_mux2_2 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule
EOF

# Icarus cannot elaborate the concurrent assertions: SYNTHESIS drops the
# guarded ones, and the unguarded ones at the top level are skipped.
(
    cd "$out/source" || exit 1
    iverilog -g2012 -gsupported-assertions -DSYNTHESIS -DFUNCTIONAL -o ../reset_sim.vvp -s reset_tb \
        tests/reset_tb.sv $rtl_files ../clock_cells.v "${models[@]}"
) > "$out/compile.log" 2>&1 || { grep -v 'constant selects in always_' "$out/compile.log" | tail -5; fail "iverilog, see $out/compile.log"; }

timeout "$timeout" vvp -n "$out/reset_sim.vvp" > "$out/reset_sim.log" 2>&1
status=$?
grep '^reset_tb: ' "$out/reset_sim.log" | grep -v '^reset_tb: \(PASS\|FAIL\)'
[ "$status" -eq 124 ] && fail "simulation timed out after $timeout s"
[ "$status" -eq 0 ] || fail "vvp exit $status, see $out/reset_sim.log"
summary=$(grep '^reset_tb: \(PASS\|FAIL\)' "$out/reset_sim.log")
[ -n "$summary" ] || fail "no result in $out/reset_sim.log"
[[ $summary == "reset_tb: PASS"* ]] || fail "${summary#reset_tb: FAIL }"
echo "reset_sim: PASS ${summary#reset_tb: PASS }${patch_file:+, patched with $patch_file} ($(($(date +%s) - start)) s)"
