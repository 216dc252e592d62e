#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh  Scan shift simulation on a netlist from the database
# ============================================================================
set -uo pipefail

build=${BUILD_DIR:-build/impulse_canceller}
database=${SCAN_DATABASE:-$build/4_place.odb}
report=${SCAN_REPORT:-$build/reports/scan_chains.rpt}
out=${SCAN_OUT:-$build/scan_sim}
timeout=${SCAN_TIMEOUT:-1200}
patch_file=${SCAN_PATCH:-}
openroad=${OPENROAD:-openroad -no_init -no_splash -threads 4 -exit}
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
start=$(date +%s)

fail() {
    echo "scan_shift_sim: FAIL $* ($(($(date +%s) - start)) s)"
    exit 1
}

for tool in ${openroad%% *} yosys iverilog vvp timeout patch; do
    command -v "$tool" > /dev/null || fail "no $tool"
done
for file in "$database" "$report" "$liberty" tests/scan_shift_tb.sv; do
    [ -f "$file" ] || fail "no $file"
done
mkdir -p "$out"
rm -f "$out"/netlist.v "$out"/cells.v "$out"/macros.v "$out"/scan_sim.vvp "$out"/scan_sim.log

# Testbench, patched under the output folder for a bad-input run
rm -rf "$out/source"
mkdir -p "$out/source/tests"
cp tests/scan_shift_tb.sv "$out/source/tests/"
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || fail "no $patch_file"
    patch -p0 -d "$out/source" < "$patch_file" > "$out/patch.log" 2>&1 || fail "$patch_file does not apply, see $out/patch.log"
fi

# Chain lengths
lengths=()
while read -r line; do
    [[ $line =~ ^chain\ ([0-9]+)\ +([0-9]+)\ flops\  ]] || fail "unparsed line in $report: $line"
    [ "${BASH_REMATCH[1]}" -eq "${#lengths[@]}" ] || fail "chain ${BASH_REMATCH[1]} out of order in $report"
    lengths+=("${BASH_REMATCH[2]}")
done < "$report"
[ "${#lengths[@]}" -eq 8 ] || fail "${#lengths[@]} chains in $report, 8 expected"
plusargs=()
for index in "${!lengths[@]}"; do
    plusargs+=("+length$index=${lengths[$index]}")
done

# Netlist without supply pins
cat > "$out/write_netlist.tcl" <<EOF
read_db $database
write_verilog $out/netlist.v
EOF
$openroad "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 || fail "write_verilog, see $out/write_netlist.log"
[ -s "$out/netlist.v" ] || fail "no netlist from $database"

# Cell models from the Liberty functions and macro black boxes. The clock
# gate has a state table that read_liberty skips, so it gets a latch model
# of its own.
masters=$(grep -oE '^ *RM_IHPSG13_[A-Za-z0-9_]+' "$out/netlist.v" | sort -u)
macro_libs=""
for master in $masters; do
    [ -f "$sram_liberty/${master}_slow_1p08V_125C.lib" ] || fail "no Liberty for $master"
    macro_libs+=" $sram_liberty/${master}_slow_1p08V_125C.lib"
done
yosys -q -p "read_liberty -ignore_miss_func $liberty; read_liberty -lib $macro_libs;
             write_verilog -noattr $out/cells.v; write_verilog -noattr -blackboxes $out/macros.v" \
    > "$out/models.log" 2>&1 || fail "read_liberty, see $out/models.log"
cat > "$out/clock_gate_cell.v" <<'EOF'
module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @(CLK or GATE)
    if (!CLK) enable <= GATE;
  assign GCLK = CLK & enable;
endmodule
EOF

# Simulation
iverilog -g2012 -o "$out/scan_sim.vvp" -s scan_shift_tb "$out/source/tests/scan_shift_tb.sv" \
    "$out/netlist.v" "$out/cells.v" "$out/macros.v" "$out/clock_gate_cell.v" \
    > "$out/compile.log" 2>&1 || { tail -5 "$out/compile.log"; fail "iverilog, see $out/compile.log"; }
timeout "$timeout" vvp -n "$out/scan_sim.vvp" "${plusargs[@]}" > "$out/scan_sim.log" 2>&1
status=$?
grep '^scan_shift_tb: \(chain\|reset\|outputs\)' "$out/scan_sim.log"
[ "$status" -eq 124 ] && fail "simulation timed out after $timeout s"
[ "$status" -eq 0 ] || fail "vvp exit $status, see $out/scan_sim.log"
summary=$(grep '^scan_shift_tb: \(PASS\|FAIL\)' "$out/scan_sim.log")
[ -n "$summary" ] || fail "no result in $out/scan_sim.log"
[[ $summary == "scan_shift_tb: PASS"* ]] || fail "${summary#scan_shift_tb: FAIL }"
echo "scan_shift_sim: PASS ${summary#scan_shift_tb: PASS }, lengths ${lengths[*]}, $database${patch_file:+, patched with $patch_file} ($(($(date +%s) - start)) s)"
