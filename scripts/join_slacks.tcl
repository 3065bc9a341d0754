# ----------------------------------------------------------------------------
# join_slacks.tcl    Slack of the nets that the time-out ECO joins and of its flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] signoff_session.tcl]
source [file join $root_dir flow corners.tcl]

set ::test_controls_free 0

proc fail {message} {
  puts "FAIL  join slacks  $message"
  exit 1
}

foreach {name variable} {odb_file JOIN_ODB spef_file JOIN_SPEF corner JOIN_CORNER changes JOIN_CHANGES} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
  set $name $::env($variable)
}
foreach file [list $odb_file $spef_file $changes] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}
if {![info exists signoff_corner($corner)]} {
  fail "JOIN_CORNER '$corner' is none of slow, typ and fast"
}

# ----------------------------------------------------------------------------
# Joined nets and pins of the change list
# ----------------------------------------------------------------------------

# An existing net is one that a connect or rewire line names and no net
# line creates. A rewired pin is timed at the pin itself.
set new_nets {}
set flops {}
set nets {}
set pins {}
set channel [open $changes]
foreach line [split [read $channel] \n] {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    net     { lappend new_nets [lindex $fields 1] }
    cell    {
      if {[string match *dfrbpq* [lindex $fields 2]]} {
        lappend flops "[lindex $fields 1]/D"
      }
    }
    connect { lappend nets [lindex $fields 3] }
    rewire  {
      lappend nets [lindex $fields 3]
      lappend pins "[lindex $fields 1]/[lindex $fields 2]"
    }
  }
}
close $channel
set existing {}
foreach net [lsort -unique $nets] {
  if {$net ni $new_nets} {
    lappend existing $net
  }
}
set nets $existing
set pins [lsort -unique $pins]
if {![llength $nets] || ![llength $pins]} {
  fail "$changes names no joined net or rewired pin"
}

# ----------------------------------------------------------------------------
# Session as sign-off builds it
# ----------------------------------------------------------------------------

set_thread_count $threads
set divider [spef_divider $spef_file $corner]
time_as_signoff $corner $odb_file $spef_file $divider $sdc_file

proc slacks {pin} {
  set values {}
  foreach property {slack_max slack_min} {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack]} {
      set slack [format %+.4f $slack]
    }
    lappend values $slack
  }
  return $values
}

puts ""
puts "database    $odb_file"
puts "parasitics  [file tail $spef_file], corner $corner, func mode"
puts ""
puts [format "%-10s  %-64s  %9s  %9s" kind name setup hold]
foreach name $nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    fail "no net $name"
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    fail "net $name has no single driver pin"
  }
  lassign [slacks $driver] setup hold
  puts [format "%-10s  %-64s  %9s  %9s" net $name $setup $hold]
}
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "no pin $name"
  }
  lassign [slacks $pin] setup hold
  puts [format "%-10s  %-64s  %9s  %9s" pin $name $setup $hold]
}
# The time-out's own paths end at the data inputs of its new flops; the
# clock column is the arrival at the flop's clock pin, midway between early
# and late, as the clock figures give insertion delay
proc clock_arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "no pin $name"
  }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || ![regexp {\(clock prop\)} [$path tag]]} {
      fail "no propagated clock arrival at $name"
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return [format %.4f [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]]
}
puts ""
puts [format "%-10s  %-64s  %9s  %9s  %9s" kind name setup hold clock]
foreach name [lsort $flops] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "no pin $name"
  }
  lassign [slacks $pin] setup hold
  set clock_pin [string range $name 0 end-2]/CLK
  puts [format "%-10s  %-64s  %9s  %9s  %9s" flop $name $setup $hold [clock_arrival $clock_pin]]
}
# The spare flops stand on clk leaves too; only their clock arrival counts
set spares 0
set spare_names {}
foreach cell [get_cells -quiet spare_*_flop] {
  lappend spare_names [get_full_name $cell]
}
foreach cell [lsort $spare_names] {
  puts [format "%-10s  %-64s  %9s  %9s  %9s" spare $cell/CLK - - [clock_arrival $cell/CLK]]
  incr spares
}
puts ""
puts "RESULT  join slacks  [llength $nets] nets, [llength $pins] pins, [llength $flops] new flops, $spares spare flops at $corner"
exit 0
