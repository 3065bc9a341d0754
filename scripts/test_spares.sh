#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_spares.sh    Spare-cell check on a copy with one group removed
# ----------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."
odb=${SPARES_ODB:-build/mattole_fwd/final/mattole_fwd.odb}
out=build/checks/spares/test
mkdir -p "$out"

# The good database passes
SPARES_ODB=$odb openroad -exit -no_init -no_splash scripts/check_spares.tcl | tee "$out/good.log"
grep -q "^PASS  spares" "$out/good.log"

# The last group goes whole, cells and tie net, so that no gap in the
# numbering is left to give it away
cat >"$out/break.tcl" <<'TCL'
read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set count [[odb::dbIntProperty_find $block spare_groups] getValue]
set group [format spare_%02d $count]
set removed 0
foreach inst [$block getInsts] {
  if {[string match ${group}_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
odb::dbNet_destroy [$block findNet ${group}_tie]
puts "removed $group: $removed cells and its tie net"
write_db $::env(BROKEN_ODB)
TCL
SPARES_ODB=$odb BROKEN_ODB=$out/broken.odb \
  openroad -exit -no_init -no_splash "$out/break.tcl" | tee "$out/break.log"
test -f "$out/broken.odb"
group=$(sed -n 's/^removed \(spare_[0-9]*\):.*/\1/p' "$out/break.log")

if SPARES_ODB=$out/broken.odb openroad -exit -no_init -no_splash \
     scripts/check_spares.tcl >"$out/check.log"; then
  cat "$out/check.log"
  echo "FAIL  the check passed a database without $group"
  exit 1
fi
cat "$out/check.log"
grep -q "^      $group is missing" "$out/check.log"
grep -q "^FAIL  spares .* groups complete" "$out/check.log"
echo "PASS  the check fails the database without $group as expected"
