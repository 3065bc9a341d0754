#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh    Formal proofs of the surviving RTL mutants
# ----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutants
out=$root/build/mutant_proofs
parallel=${MUTANT_PROOFS_JOBS:-4}

# Verdicts were settled with these tools, so another version stops the run
# rather than risk a verdict that moves.
yosys_version="Yosys 0.69+post (git sha1 v0.69,"
sby_version="SBY v0.68"
yices_version="Yices 2.7.0"

# --------------------------------------------------------------------------
# Tool versions
# --------------------------------------------------------------------------

found=$(yosys -V 2>&1 | head -n 1)
if [[ $found != "$yosys_version"* ]]; then
  echo "MUTANT_PROOFS FAIL: found $found, expected $yosys_version"
  exit 1
fi

found=$(sby --version 2>&1 | head -n 1)
if [[ $found != "$sby_version" ]]; then
  echo "MUTANT_PROOFS FAIL: found $found, expected $sby_version"
  exit 1
fi

found=$(yices-smt2 --version 2>&1 | head -n 1)
if [[ $found != "$yices_version" ]]; then
  echo "MUTANT_PROOFS FAIL: found $found, expected $yices_version"
  exit 1
fi

# --------------------------------------------------------------------------
# RTL copies
# --------------------------------------------------------------------------

rm -rf "$out"
mkdir -p "$out/rtl" "$out/mutant/rtl"
cp "$root"/rtl/*.sv "$out/rtl/"

# A patch that no longer applies exactly means the RTL has moved under it
for patch_file in "$here"/*.patch; do
  for target in $(grep -E '^\+\+\+ b/' "$patch_file" | sed 's|^+++ b/||'); do
    cp "$root/$target" "$out/mutant/$target"
  done
  if ! patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d "$out/mutant" < "$patch_file"; then
    echo "MUTANT_PROOFS FAIL: $(basename "$patch_file") does not apply to rtl/"
    exit 1
  fi
done

# --------------------------------------------------------------------------
# Tasks and expected verdicts
# --------------------------------------------------------------------------

# Longest first. FAIL marks a task whose input leaves the interface, where
# the proof must break with a trace.
tasks=(
  "apb_armed      edges2     PASS"
  "descriptor_end prove      PASS"
  "descriptor_end reach      PASS"
  "apb_armed      edges3     FAIL"
  "apb_armed      reach      PASS"
  "descriptor_end aborted    FAIL"
  "lookup_sampled functional PASS"
  "lookup_sampled scan_mode  FAIL"
  "lookup_sampled reach      PASS"
)

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

# Each sby holds one process, so parallel bounds the cores in use. The outer
# time-out only catches a hang outside the engines, which have their own.
cd "$here"
start=$SECONDS
for entry in "${tasks[@]}"; do
  read -r proof task expected <<< "$entry"
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  timeout 1200 sby -j 1 -f -d "$out/${proof}_$task" "$proof.sby" "$task" \
    > "$out/${proof}_$task.log" 2>&1 &
done
wait
elapsed=$((SECONDS - start))

# --------------------------------------------------------------------------
# Verdicts
# --------------------------------------------------------------------------

failures=0
printf '%-16s %-11s %-8s %-8s %8s\n' proof task expected verdict seconds
for entry in "${tasks[@]}"; do
  read -r proof task expected <<< "$entry"
  work=$out/${proof}_$task
  verdict=MISSING
  seconds=-
  if [ -f "$work/status" ]; then
    read -r verdict _ seconds < "$work/status"
  fi

  # A failure counts only with its trace
  if [ "$verdict" = FAIL ] && ! ls "$work"/engine_*/trace.vcd > /dev/null 2>&1; then
    verdict=NO_TRACE
  fi

  result=""
  if [ "$verdict" != "$expected" ]; then
    result="  <- expected $expected, see $work.log"
    failures=$((failures + 1))
  fi
  printf '%-16s %-11s %-8s %-8s %8s%s\n' "$proof" "$task" "$expected" "$verdict" "$seconds" "$result"
done

echo "wall time ${elapsed} s at $parallel jobs"
if [ $failures -ne 0 ]; then
  echo "MUTANT_PROOFS FAIL: $failures of ${#tasks[@]} tasks without their expected verdict"
  exit 1
fi
echo "MUTANT_PROOFS PASS: ${#tasks[@]} tasks with their expected verdicts"
