# ----------------------------------------------------------------------------
# break_capture.tcl    Database copy with two faulty capture registers
# ----------------------------------------------------------------------------

foreach name {CAPTURE_ODB BROKEN_ODB} {
  if {![info exists ::env($name)]} {
    puts "FAIL  break capture  $name is not set"
    exit 1
  }
}
if {![file exists $::env(CAPTURE_ODB)]} {
  puts "FAIL  break capture  $::env(CAPTURE_ODB) does not exist"
  exit 1
}
read_db $::env(CAPTURE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc first_macro {master} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    puts "FAIL  break capture  no instance of $master"
    exit 1
  }
  return [$block findInst [lindex [lsort $names] 0]]
}

proc capture_pin {macro pin} {
  set iterm [$macro findITerm $pin]
  foreach other [[$iterm getNet] getITerms] {
    if {$other ne $iterm} {
      return $other
    }
  }
  puts "FAIL  break capture  [$macro getName]/$pin drives nothing"
  exit 1
}

# A FIFO capture flop is moved 200 um from its macro pin
set fifo [first_macro RM_IHPSG13_1P_256x64_c2_bm_bist]
set flop [[capture_pin $fifo {A_DOUT[5]}] getInst]
lassign [$flop getLocation] x y
set die [$block getDieArea]
set away [expr {200 * $dbu}]
set y [expr {$y - $away > [$die yMin] ? $y - $away : $y + $away}]
$flop setLocation $x $y
puts "moved [$flop getName] by 200 um"

# A buffer goes between a table output and its capture flop
set table [first_macro RM_IHPSG13_1P_256x32_c2_bm_bist]
set d_pin [capture_pin $table {A_DOUT[7]}]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] capture_test_buffer]
set net [odb::dbNet_create $block capture_test_net]
set old [$d_pin getNet]
# Capture nets are marked dont_touch from global placement on
$old setDoNotTouch 0
$d_pin disconnect
$d_pin connect $net
[$buffer findITerm A] connect $old
[$buffer findITerm X] connect $net
$buffer setLocation {*}[[$d_pin getInst] getLocation]
$buffer setPlacementStatus PLACED
puts "buffered [[$d_pin getInst] getName]/D"

write_db $::env(BROKEN_ODB)
