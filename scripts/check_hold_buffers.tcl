# ----------------------------------------------------------------------------
# check_hold_buffers.tcl    Hold buffer area against the cell area
# ----------------------------------------------------------------------------

set root_dir [file dirname [file dirname [file normalize [info script]]]]
set design   mattole_fwd
set odb_file $root_dir/build/$design/final/$design.odb
if {[info exists ::env(HOLD_ODB)]} {
  set odb_file [file normalize $::env(HOLD_ODB)]
}

if {![file exists $odb_file]} {
  puts "FAIL  hold buffers  $odb_file does not exist"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The resizer names every buffer that repair_timing -hold inserts hold<n>,
# and the hold stage names its own hold_margin_<n>_<m>. No other step uses
# either name, so the name alone finds them.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold(\d+|_margin_\d+_\d+)$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr masters [$master getName]
  }
}

if {$cell_area == 0.0} {
  puts "FAIL  hold buffers  $odb_file holds no cells"
  exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts "database $odb_file"
dict for {name count} $masters {
  puts [format "      %-22s %6d" $name $count]
}
set verdict [expr {$share < 8.0 ? "PASS" : "FAIL"}]
puts [format "%-5s hold buffers  %d cells, %.0f um2 of %.0f um2 cell area: %.2f%%, limit under 8%%" \
  $verdict $hold_count $hold_area $cell_area $share]
if {$verdict eq "FAIL"} {
  exit 1
}
