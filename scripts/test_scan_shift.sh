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

# One clock gate's test input tied low: the chains through its bank fail
gate_out=${SCAN_GATE_OUT:-build/scan_shift/gate}
mkdir -p "$gate_out"
SCAN_ODB=$odb SCAN_CHAINS=$chains BROKEN_ODB=$gate_out/mattole_fwd.odb \
  GATED_CHAINS=$gate_out/gated_chains.txt \
  openroad -exit -no_init -no_splash tests/cases/break_gate.tcl | tee "$gate_out/break.log"
test -f "$gate_out/mattole_fwd.odb"
read -r -a gated < "$gate_out/gated_chains.txt"
test ${#gated[@]} -ge 1

if python3 scripts/scan_shift.py --netlist "$gate_out/mattole_fwd.odb" --chains "$chains" \
     --out "$gate_out" >"$gate_out/check.log"; then
  cat "$gate_out/check.log"
  echo "FAIL  the simulation passed a netlist with a clock gate closed in shift"
  exit 1
fi
cat "$gate_out/check.log"
for chain in "${gated[@]}"; do
  grep -q "^FAIL  chain $chain " "$gate_out/check.log"
done
test "$(grep -c '^PASS  chain ' "$gate_out/check.log")" -eq $((9 - ${#gated[@]}))
echo "PASS  the simulation fails chains ${gated[*]} behind the closed clock gate as expected"
