# ----------------------------------------------------------------------------
# wire_cap_margin.tcl    Worst slacks on scaled sign-off parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] signoff_session.tcl]

# Corner libraries, sign-off's corner names and capacitance factors. The
# table is read first, because its loop variable is named corner too.
source [file join $root_dir flow corners.tcl]

# Case analysis on test_mode and scan_en, as in sign-off
set ::test_controls_free 0

set odb_file $build_dir/final/$design.odb
if {[info exists ::env(WIRE_ODB)]} {
  set odb_file [file normalize $::env(WIRE_ODB)]
}
set corner    ""
set factor    ""
set spef_file ""
foreach {name variable} {corner WIRE_CORNER factor WIRE_FACTOR spef_file WIRE_SPEF} {
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}
if {$spef_file ne ""} {
  set spef_file [file normalize $spef_file]
}
set report    $root_dir/build/signoff/$design/report.json
if {[info exists ::env(WIRE_REPORT)]} {
  set report [file normalize $::env(WIRE_REPORT)]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "FAIL  wire cap margin  $message"
  exit 1
}

if {![info exists signoff_corner($corner)]} {
  fail "WIRE_CORNER '$corner' is none of slow, typ and fast"
}
if {![string is double -strict $factor] || $factor < 0.5 || $factor > 2.0} {
  fail "WIRE_FACTOR '$factor' is not a factor from 0.5 to 2.0"
}
if {![file exists $odb_file]} {
  fail "$odb_file does not exist"
}
if {$spef_file eq "" || ![file readable $spef_file]} {
  fail "WIRE_SPEF '$spef_file' does not exist or cannot be read"
}

# The scaled copy carries the corner and the factor in its name
set stem $signoff_corner($corner).x$factor.spef
if {[file tail $spef_file] ne $stem} {
  fail "$spef_file is not named $stem"
}
set divider [spef_divider $spef_file $corner]

# ----------------------------------------------------------------------------
# Session as sign-off builds it
# ----------------------------------------------------------------------------

set_thread_count $threads
time_as_signoff $corner $odb_file $spef_file $divider $sdc_file

# ----------------------------------------------------------------------------
# Worst setup and hold
# ----------------------------------------------------------------------------

proc worst {side} {
  set slack [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  set end [lindex $ends 0]
  set path_slack [expr {[$end slack] * 1e9}]
  if {abs($path_slack - $slack) > 1e-6} {
    fail [format "worst %s path %.6f ns differs from the worst slack %.6f ns" $side $path_slack $slack]
  }
  return [list $slack [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
}

lassign [worst max] setup_slack setup_end setup_start
lassign [worst min] hold_slack hold_end hold_start

# Setup misses beyond the worst
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set setup_misses [llength [find_timing_paths -path_delay max -slack_max 0 \
  -group_path_count 1000000 -endpoint_path_count 1]]

puts ""
puts "database    $odb_file"
puts "parasitics  [file tail $spef_file], every capacitance x$factor"
puts "corner      $corner ($signoff_corner($corner)), func mode, constraints [file tail $sdc_file]"
puts ""
puts [format "setup  %+.6f ns  %s  from %s" $setup_slack $setup_end $setup_start]
puts [format "hold   %+.6f ns  %s  from %s" $hold_slack $hold_end $hold_start]

# ----------------------------------------------------------------------------
# Calibration
# ----------------------------------------------------------------------------

# Unscaled, the figures must be sign-off's own to the picosecond, or the
# session differs from sign-off's and no scaled figure can be trusted
if {$factor == 1.0} {
  if {![file readable $report]} {
    fail "$report does not exist, so the unscaled figures cannot be compared"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach {check slack} [list setup $setup_slack hold $hold_slack] {
    set key ${check}_slack_func_$signoff_corner($corner)_ns
    if {![regexp "\"$key\":\\s*(\[-+0-9.eE\]+)" $text -> signoff_slack]} {
      fail "$report holds no $key"
    }
    set difference [expr {$slack - $signoff_slack}]
    puts [format "%-5s  sign-off %+.6f ns, here %+.6f ns, %+.6f ns apart" \
      $check $signoff_slack $slack $difference]
    if {abs($difference) > 0.0005} {
      fail "unscaled $check slack at $corner is not sign-off's"
    }
  }
}

puts [format "RESULT  %s  x%s  setup %+.6f ns at %s  tns %.3f ns over %d endpoints  hold %+.6f ns at %s" \
  $corner $factor $setup_slack $setup_end $setup_tns $setup_misses $hold_slack $hold_end]
exit 0
