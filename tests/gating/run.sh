#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh    Gated bank cases, on the RTL or on planted faults
# ----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/gating
out=${GATING_OUT:-$root/build/gating}
bench=$root/tests/cases/gating_tb.sv
parallel=${GATING_JOBS:-4}
cases=(core_reset apb_reset multicast_stall table_write)

mode=clean
if [ "${1:-}" = "--faults" ]; then
  mode=faults
elif [ $# -gt 0 ]; then
  echo "usage: run.sh [--faults]"
  exit 2
fi

if [ -z "${PDK_ROOT:-}" ]; then
  echo "GATING FAIL: PDK_ROOT is not set"
  exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$root/tests/cases/clock_gate_model.v")
for model in "${models[@]}" "$bench"; do
  if [ ! -f "$model" ]; then
    echo "GATING FAIL: $model does not exist"
    exit 1
  fi
done
files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
if [ -z "$files" ]; then
  echo "GATING FAIL: no RTL file list in design.json"
  exit 1
fi

rm -rf "$out/$mode"
mkdir -p "$out/$mode"

# --------------------------------------------------------------------------
# Build and run
# --------------------------------------------------------------------------

# build NAME RTL_DIR: one simulation model of the bench on that RTL
build() {
  local name=$1 rtl=$2 list=()
  for file in $files; do
    list+=("$rtl/$(basename "$file")")
  done
  # The kit's cell models use specify paths that Icarus only reports as
  # unsupported
  iverilog -g2012 -DFUNCTIONAL -s gating_tb -o "$out/$mode/$name.vvp" \
    "${models[@]}" "${list[@]}" "$bench" > "$out/$mode/$name.compile.log" 2>&1
}

# simulate NAME CASE: prints the verdict line, PASS only on the bench's own
simulate() {
  local name=$1 test=$2 log=$out/$mode/$1.$2.log
  if [ ! -f "$out/$mode/$name.vvp" ]; then
    echo "FAIL  $test  no simulation model, see $out/$mode/$name.compile.log" > "$log.verdict"
    return
  fi
  timeout 300 vvp -n "$out/$mode/$name.vvp" "+test=$test" > "$log" 2>&1
  if grep -q "^GATING PASS $test:" "$log"; then
    echo "PASS  $test  $(grep "^GATING PASS" "$log" | cut -d: -f2-)" > "$log.verdict"
  else
    local reason
    reason=$(grep -m1 -E "^(GATING FAIL|ERROR)" "$log" || echo "no verdict, see $log")
    echo "FAIL  $test  $reason" > "$log.verdict"
  fi
}

wait_slot() {
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
}

start=$SECONDS
failures=0

if [ $mode = clean ]; then
  mkdir -p "$out/$mode/rtl"
  cp "$root"/rtl/*.sv "$out/$mode/rtl/"
  build rtl "$out/$mode/rtl" || true
  for test in "${cases[@]}"; do
    wait_slot
    simulate rtl "$test" &
  done
  wait
  for test in "${cases[@]}"; do
    verdict=$(cat "$out/$mode/rtl.$test.log.verdict")
    echo "$verdict"
    [[ $verdict == PASS* ]] || failures=$((failures + 1))
  done
  total=${#cases[@]}
else
  # Each patch names its case on a line "# case: NAME"
  patches=("$here"/faults/*.patch)
  if [ ! -f "${patches[0]}" ]; then
    echo "GATING FAIL: no fault patches in $here/faults"
    exit 1
  fi
  for patch_file in "${patches[@]}"; do
    fault=$(basename "$patch_file" .patch)
    mkdir -p "$out/$mode/$fault/rtl"
    cp "$root"/rtl/*.sv "$out/$mode/$fault/rtl/"
    if ! patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d "$out/$mode/$fault" < "$patch_file" \
         > "$out/$mode/$fault.patch.log" 2>&1; then
      echo "does not apply" > "$out/$mode/$fault.unapplied"
      continue
    fi
    wait_slot
    (build "$fault" "$out/$mode/$fault/rtl" || true
     test=$(sed -n 's/^# case: *//p' "$patch_file")
     simulate "$fault" "$test") &
  done
  wait
  for patch_file in "${patches[@]}"; do
    fault=$(basename "$patch_file" .patch)
    test=$(sed -n 's/^# case: *//p' "$patch_file")
    if [ -f "$out/$mode/$fault.unapplied" ]; then
      echo "FAIL  $fault  the patch does not apply to rtl/"
      failures=$((failures + 1))
      continue
    fi
    if [ -z "$test" ]; then
      echo "FAIL  $fault  the patch names no case"
      failures=$((failures + 1))
      continue
    fi
    verdict=$(cat "$out/$mode/$fault.$test.log.verdict" 2>/dev/null || echo "FAIL  $test  not run")
    # A fault must be caught by the bench itself, not by a build that broke
    if [[ $verdict == FAIL* ]] && grep -q "^GATING FAIL $test:" "$out/$mode/$fault.$test.log"; then
      echo "PASS  $fault  caught by $test: $(grep -m1 -E '^(ERROR|GATING FAIL)' "$out/$mode/$fault.$test.log")"
    else
      echo "FAIL  $fault  not caught by $test: $verdict"
      failures=$((failures + 1))
    fi
  done
  total=${#patches[@]}
fi

echo "wall time $((SECONDS - start)) s at $parallel jobs"
if [ $failures -ne 0 ]; then
  echo "GATING FAIL: $failures of $total ${mode} cases"
  exit 1
fi
echo "GATING PASS: $total ${mode} cases"
