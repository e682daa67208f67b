#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail

source_dir=${SOURCE_DIR:-.}
rtl_dir=${RTL_DIR:-$source_dir/rtl}
out_dir=${OUT_DIR:-build/pollux_thp/reset_check}
bench=${RESET_BENCH:-$source_dir/tests/reset/pollux_thp_reset_tb.sv}
sram_model=$source_dir/tests/models/fakeram_256x64.sv
kit_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_models=$kit_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v
simple_models=$kit_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

fail() {
  echo "reset_check: $*"
  echo "reset_check: FAIL"
  exit 1
}

mkdir -p "$out_dir"
for file in "$bench" "$sram_model" "$kit_models" "$simple_models"; do
  [[ -f $file ]] || fail "missing $file"
done
rtl_files=$(ls "$rtl_dir"/*.sv 2>/dev/null) || fail "no RTL in $rtl_dir"

# Take the kit cells that the RTL instantiates from the kit's models
# The clock gate's model is in the sequential file and the tie cells' in the
# simple one. The kit ships the RVT models only. The threshold changes no function, so
# each model is renamed to the flavor that the RTL uses.
cells=$(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_(L|R|SL)\b' $rtl_files | sort -u)
[[ -n $cells ]] || fail "no kit cell found in the RTL, expected the lane clock gate"
cell_models=$out_dir/kit_cells.v
awk '/^`ifdef _udp_def_altos_latch_/ {keep = 1} keep {print} keep && /^`endif/ {exit}' \
  "$kit_models" > "$cell_models"
for cell in $cells; do
  kit_name=${cell%_ASAP7_75t_*}_ASAP7_75t_R
  echo "reset_check: model of $cell from the kit's $kit_name"
  awk -v name="$kit_name" '$1 == "module" && $2 == name {keep = 1} keep {print} keep && /^endmodule/ {exit}' \
    "$kit_models" "$simple_models" | sed "s/\\b$kit_name\\b/$cell/" > "$out_dir/cell.v"
  [[ -s $out_dir/cell.v ]] || fail "the kit has no model of $kit_name"
  cat "$out_dir/cell.v" >> "$cell_models"
done
grep -q 'primitive altos_latch' "$cell_models" || fail "the kit's latch primitive was not found"

# Take the core period of the design description
design_json=$source_dir/${DESIGN_JSON:-design.json}
[[ -f $design_json ]] || fail "missing $design_json"
core_period=$(python3 -c 'import json, sys; print(round(1000 * next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "core_clk")))' "$design_json") \
  || fail "no core_clk period in $design_json"

# Build with Icarus and run
echo "reset_check: building $bench on $rtl_dir, core_clk at $core_period ps"
iverilog -g2012 -gspecify -o "$out_dir/reset.vvp" -s pollux_thp_reset_tb -P pollux_thp_reset_tb.CORE_PERIOD=$core_period \
  $rtl_files "$sram_model" "$cell_models" "$bench" > "$out_dir/build.log" 2>&1 \
  || { grep -v 'sorry: constant selects' "$out_dir/build.log" | head -20; fail "Icarus build failed"; }
echo "reset_check: running, log in $out_dir/reset.log"
status=0
vvp -n "$out_dir/reset.vvp" > "$out_dir/reset.log" 2>&1 || status=$?
grep -vE '^(ERROR:|\s+Time:|VCD info)' "$out_dir/reset.log" | head -60 | sed 's/^/  /'
[[ $status -eq 0 ]] || fail "the simulation exited with status $status"

# Count failed RTL assertions
# An assertion on an unknown value fails in Icarus, so it counts against the reset as well.
assertions=$(grep -c '^ERROR:' "$out_dir/reset.log" || true)
if (( assertions )); then
  echo "reset_check: $assertions RTL assertion failures, the first:"
  grep -m 3 -A1 '^ERROR:' "$out_dir/reset.log" | sed 's/^/  /'
fi

# Judge the last line
last=$(grep -E '^RESET (PASS|FAIL)' "$out_dir/reset.log" | tail -1)
if [[ $last == "RESET PASS" ]] && ! grep -q 'RESET FAIL' "$out_dir/reset.log" && (( assertions == 0 )); then
  echo "reset_check: PASS"
else
  fail "${last:-the bench gave no verdict}, $assertions assertion failures"
fi
