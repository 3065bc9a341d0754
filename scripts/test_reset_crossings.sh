#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_reset_crossings.sh    Reset-crossing check on its own test netlists
# ----------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/checks/reset_crossings/test
mkdir -p "$out"
check=(python3 scripts/check_reset_crossings.py --top reset_crossings --out "$out")

# The core reset seen in pclk through synchronizers passes
"${check[@]}" tests/cases/reset_crossing_sync.v | tee "$out/sync.log"

# Every planted fault must be named
if "${check[@]}" tests/cases/reset_crossing_async.v >"$out/async.log"; then
  cat "$out/async.log"
  echo "FAIL  the check passed pclk registers reached by the core reset"
  exit 1
fi
cat "$out/async.log"
grep -q "pclk register busy_reg takes seen_reg, which rst_n clears asynchronously, at its input" "$out/async.log"
grep -q "held_reg takes seen_reg, which rst_n clears asynchronously, at the enable of its clock gate held_gate" "$out/async.log"
grep -q "late_meta_reg takes core_flag_reg, which rst_n clears asynchronously, at its input" "$out/async.log"
grep -q "pclk register single_reg takes core_flag_reg, which rst_n clears asynchronously, at its input" "$out/async.log"
grep -q "pclk register pin_reg takes the pin rst_n through logic at its input" "$out/async.log"
grep -q " 5 offenders" "$out/async.log"
echo "PASS  the check fails the asynchronous reset crossings as expected"
