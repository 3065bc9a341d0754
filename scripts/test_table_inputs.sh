#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_table_inputs.sh    Table-input reset check on its own test netlists
# ----------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/checks/table_inputs/test
mkdir -p "$out"
check=(python3 scripts/check_table_inputs.py --top table_inputs --tables 1 --out "$out")

# Synchronously reset inputs pass, a scan input from a reset register too
"${check[@]}" tests/cases/table_input_sync.v | tee "$out/sync.log"

# Every planted fault must be named
if "${check[@]}" tests/cases/table_input_async.v >"$out/async.log"; then
  cat "$out/async.log"
  echo "FAIL  the check passed a table reached by asynchronous resets"
  exit 1
fi
cat "$out/async.log"
grep -q "A_ADDR\[3\] comes from addr3_reg, whose RESET_B is not tied off" "$out/async.log"
grep -q "A_WEN is driven by logic write_gate_late" "$out/async.log"
grep -q "cone of din0_reg reaches state_reg, whose RESET_B is not tied off" "$out/async.log"
grep -q "3 offenders" "$out/async.log"
echo "PASS  the check fails the asynchronous table inputs as expected"
