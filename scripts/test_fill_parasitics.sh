#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_fill_parasitics.sh    Fill parasitics on bad inputs
# ----------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."
stage=${FILL_STAGE:-final}
layout=build/mattole_fwd/$stage/mattole_fwd
spef=build/signoff/mattole_fwd/parasitics/slow_1p08V_125C.spef
out=build/fill_parasitics/test
rm -rf "$out"
mkdir -p "$out"

layers=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
tool=(env NUM_THREADS=4 FILL_STAGE="$stage" FILL_DIR="$out"
      openroad -exit -no_init -no_splash -threads 4 scripts/fill_parasitics.tcl)

# Runs one case that must fail with the given message
expect_failure() {
  local name=$1 message=$2
  shift 2
  if "$@" >"$out/$name.log" 2>&1; then
    cat "$out/$name.log"
    echo "FAIL  $name passed"
    exit 1
  fi
  if ! grep -q "FAIL  fill parasitics  .*$message" "$out/$name.log"; then
    tail -5 "$out/$name.log"
    echo "FAIL  $name failed without '$message'"
    exit 1
  fi
  grep "FAIL  fill parasitics" "$out/$name.log"
  echo "PASS  $name fails as expected"
}

# Layouts
expect_failure missing_gds "does not exist" \
  "$PYTHON_EXE" scripts/fill_parasitics.py shapes --filled "$out/none.gds" \
  --unfilled "$layout.unfilled.gds" --layers "$layers" --out "$out/fill_shapes.txt"
expect_failure absent_layer "no fill added on TopMetal1" \
  "$PYTHON_EXE" scripts/fill_parasitics.py shapes --filled "$layout.gds" \
  --unfilled "$layout.unfilled.gds" --layers "$layers" --require Metal1 TopMetal1 \
  --out "$out/fill_shapes.txt"
test ! -e "$out/fill_shapes.txt"

# Shape file cut short, and a layer that it does not hold
"$PYTHON_EXE" scripts/fill_parasitics.py shapes --filled "$layout.gds" \
  --unfilled "$layout.unfilled.gds" --layers "$layers" --out "$out/complete.txt"
head -n 1000 "$out/complete.txt" >"$out/fill_shapes.txt"
expect_failure short_shapes "ends early" \
  env FILL_STEP=extract FILL_RUN=short FILL_LAYERS=Metal1 "${tool[@]}"
cp "$out/complete.txt" "$out/fill_shapes.txt"
expect_failure shapes_without_layer "holds no complete TopMetal1 fill" \
  env FILL_STEP=extract FILL_RUN=absent FILL_LAYERS="Metal1 TopMetal1" "${tool[@]}"

# Calibration on sign-off's own SPEF, on a scaled copy and on another design's
sed 's/^\*C_UNIT 1.12 PF/*C_UNIT 1 PF/' "$spef" >"$out/unscaled.spef"
"$PYTHON_EXE" scripts/fill_parasitics.py calibrate --signoff "$spef" --unfilled "$out/unscaled.spef"
python3 scripts/wire_cap_margin.py --corner slow --factor 1.02 "$spef" "$out/slow_1p08V_125C.x1.02.spef"
sed -i 's/^\*C_UNIT 1.12 PF/*C_UNIT 1 PF/' "$out/slow_1p08V_125C.x1.02.spef"
expect_failure scaled_spef "not sign-off's" \
  "$PYTHON_EXE" scripts/fill_parasitics.py calibrate --signoff "$spef" --unfilled "$out/slow_1p08V_125C.x1.02.spef"
sed '1,20s/^\*DESIGN .*/*DESIGN "other_block"/' "$spef" >"$out/other_design.spef"
expect_failure other_design "SPEF of 'other_block'" \
  "$PYTHON_EXE" scripts/fill_parasitics.py calibrate --signoff "$spef" --unfilled "$out/other_design.spef"

# Timing on a SPEF of another corner
expect_failure wrong_corner "does not carry the fast corner's C_UNIT" \
  env FILL_STEP=time FILL_CORNER=fast FILL_LABEL=test FILL_SPEF="$spef" "${tool[@]}"

# Setup floor on a results file with a miss, and on one without its line
printf 'RESULT  slow setup  without fill +0.100000 ns, tns 0.000 ns over 0 endpoints  all fill -0.001000 ns, tns -0.001 ns over 1 endpoints\n' >"$out/results_miss.txt"
expect_failure setup_below_floor "is below" \
  "$PYTHON_EXE" scripts/fill_parasitics.py check --results "$out/results_miss.txt"
printf 'RESULT  fast hold  without fill +0.040000 ns\n' >"$out/results_short.txt"
expect_failure setup_line_missing "no slow setup line" \
  "$PYTHON_EXE" scripts/fill_parasitics.py check --results "$out/results_short.txt"

rm -f "$out"/*.spef "$out"/*.txt
echo "PASS  fill parasitics fails every bad input"
