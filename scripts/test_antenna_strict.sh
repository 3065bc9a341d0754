#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_antenna_strict.sh    GDS antenna check on its own small layouts
# ----------------------------------------------------------------------------
# The check must fail the inverter with a long Metal1 wire on its input, and
# pass the same wire with a diode on it and a short wire without one.
set -euo pipefail

cd "$(dirname "$0")/.."
out=$(pwd)/build/checks/antenna_strict
kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
mkdir -p "$out"

python3 scripts/antenna_strict.py deck --kit "$kit" --out "$out/strict.drc"
"$PYTHON_EXE" scripts/antenna_strict_cases.py --cells "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds" --out "$out"

run() {
  klayout -b -r "$out/strict.drc" -rd input="$out/$1.gds" -rd topcell=antenna_case \
    -rd report="$out/$1.lyrdb" -rd threads=2 >"$out/$1.log" 2>&1
  python3 scripts/antenna_strict.py summary --report "$out/$1.lyrdb" --log "$out/$1.log" --out "$out/$1.txt"
}

for case in diode short; do
  run "$case"
done
if run bare >"$out/bare.out"; then
  cat "$out/bare.out"
  echo "FAIL  the check passed an inverter with a 200 um Metal1 wire and no diode"
  exit 1
fi
cat "$out/bare.out"
grep -q "^Ant.b_Metal1 .*m1 27[0-9]" "$out/bare.out"
echo "PASS  the check fails the bare wire and passes the diode and the short wire"
