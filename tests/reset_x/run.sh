#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh    Four-state reset simulation in Icarus Verilog
# ----------------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${RESET_X_OUT:-$root/build/reset_x}
bench=${RESET_X_BENCH:-$root/tests/cases/reset_x_tb.sv}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rm -rf "$out"
mkdir -p "$out"
cd "$root"

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# The kit's cell models use specify paths that Icarus only reports as unsupported
iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$out/reset_x.vvp" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_stdcell.v" \
  "$cells/sg13g2_udp.v" \
  $files "$bench" > "$out/compile.log" 2>&1
status=$?
grep -v "ifnone with an edge-sensitive path" "$out/compile.log"
if [ $status -ne 0 ]; then
  echo "RESET_X FAIL: Icarus did not compile the design"
  exit 1
fi

vvp -n "$out/reset_x.vvp" > "$out/run.log" 2>&1
grep -E "^(unknown|APB|RESET_X)" "$out/run.log"
echo "$(grep -c "^ERROR:" "$out/run.log") assertion messages from the design, see $out/run.log"
grep -q "^RESET_X PASS" "$out/run.log"
