#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_scan_shift.sh    Scan shift simulation on broken chains
# ----------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."
odb=${SCAN_ODB:-build/mattole_fwd/final/mattole_fwd.odb}
chains=${SCAN_CHAINS:-build/mattole_fwd/gplace/scan_chains.txt}
out=${SCAN_TEST_OUT:-build/scan_shift/broken}
mkdir -p "$out"

SCAN_ODB=$odb SCAN_CHAINS=$chains BROKEN_ODB=$out/mattole_fwd.odb \
  openroad -exit -no_init -no_splash tests/cases/break_chains.tcl | tee "$out/break.log"
test -f "$out/mattole_fwd.odb"

# Chain 3 one flop short and chain 5 cut must fail, the other seven pass
if python3 scripts/scan_shift.py --netlist "$out/mattole_fwd.odb" --chains "$chains" \
     --out "$out" >"$out/check.log"; then
  cat "$out/check.log"
  echo "FAIL  the simulation passed a netlist with two broken chains"
  exit 1
fi
cat "$out/check.log"
grep -q "^FAIL  chain 3 " "$out/check.log"
grep -q "^FAIL  chain 5 " "$out/check.log"
test "$(grep -c '^PASS  chain ' "$out/check.log")" -eq 7
echo "PASS  the simulation fails the broken chains 3 and 5 as expected"
