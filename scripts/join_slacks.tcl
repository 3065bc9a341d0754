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
# The time-out's own paths end at the data inputs of its new flops
foreach name [lsort $flops] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "no pin $name"
  }
  lassign [slacks $pin] setup hold
  puts [format "%-10s  %-64s  %9s  %9s" flop $name $setup $hold]
}
puts ""
puts "RESULT  join slacks  [llength $nets] nets, [llength $pins] pins, [llength $flops] new flops at $corner"
exit 0
