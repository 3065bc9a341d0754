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

# The last group goes whole, cells and tie nets, so that no gap in the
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
set nets {}
foreach net [$block getNets] {
  if {[string match ${group}_tie* [$net getName]]} {
    lappend nets $net
  }
}
foreach net $nets {
  odb::dbNet_destroy $net
}
puts "removed $group: $removed cells and its [llength $nets] tie nets"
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

# A spare flop whose clock pin is left open fails as well, since the
# clock pin is no signal pin and a check of signal pins alone misses it
cat >"$out/open_clock.tcl" <<'TCL'
read_db $::env(SPARES_ODB)
set flop [[ord::get_db_block] findInst spare_01_flop]
[$flop findITerm CLK] disconnect
puts "opened spare_01_flop/CLK"
write_db $::env(BROKEN_ODB)
TCL
SPARES_ODB=$odb BROKEN_ODB=$out/open_clock.odb \
  openroad -exit -no_init -no_splash "$out/open_clock.tcl" | tee "$out/open_clock.log"
test -f "$out/open_clock.odb"
if SPARES_ODB=$out/open_clock.odb openroad -exit -no_init -no_splash \
     scripts/check_spares.tcl >"$out/open_clock_check.log"; then
  cat "$out/open_clock_check.log"
  echo "FAIL  the check passed a database with spare_01_flop/CLK open"
  exit 1
fi
grep "spare_01_flop/CLK" "$out/open_clock_check.log"
grep -q "^      spare_01_flop/CLK is on no clk tree buffer" "$out/open_clock_check.log"
echo "PASS  the check fails the database with an open spare clock pin as expected"
