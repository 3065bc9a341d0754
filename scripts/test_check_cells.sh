#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_check_cells.sh    Approved-list check on its own test netlists
# ----------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/cells/test
mkdir -p "$out"

python3 scripts/approved_cells.py derive --out build/cells >"$out/derive.log"

# Clean netlist passes
python3 scripts/approved_cells.py check tests/cases/on_list_cells.v | tee "$out/on_list.log"

# Excluded cell and drive-1 clock buffer must both be named
if python3 scripts/approved_cells.py check tests/cases/off_list_cells.v >"$out/off_list.log"; then
  cat "$out/off_list.log"
  echo "FAIL  the check passed a netlist with off-list cells"
  exit 1
fi
cat "$out/off_list.log"
grep -q "off the list .*u_logic .*sg13g2_nand4_1" "$out/off_list.log"
grep -q "drive 1 on clock .*u_leaf .*sg13g2_buf_1" "$out/off_list.log"
echo "PASS  the check fails the off-list netlist as expected"
