#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_capture_regs.sh    Capture-register check on a faulty database copy
# ----------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."
odb=${CAPTURE_ODB:-build/mattole_fwd/gplace/mattole_fwd.odb}
out=build/checks/capture_regs/test
mkdir -p "$out"

CAPTURE_ODB=$odb BROKEN_ODB=$out/broken.odb \
  openroad -exit -no_init -no_splash tests/cases/break_capture.tcl | tee "$out/break.log"
test -f "$out/broken.odb"

# The moved flop and the buffered output must both be named
if CAPTURE_ODB=$out/broken.odb openroad -exit -no_init -no_splash \
     scripts/check_capture_regs.tcl >"$out/check.log"; then
  cat "$out/check.log"
  echo "FAIL  the check passed a moved capture flop and a buffered output"
  exit 1
fi
cat "$out/check.log"
grep -q "A_DOUT\[5\] to .* is [0-9.]* um" "$out/check.log"
grep -q "A_DOUT\[7\] drives capture_test_buffer/A (sg13g2_buf_2), not a flop's D" "$out/check.log"
grep -q "FAIL  capture registers  2 of " "$out/check.log"
echo "PASS  the check fails the moved and the buffered capture register as expected"
