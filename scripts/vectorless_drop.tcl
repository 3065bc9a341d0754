# ----------------------------------------------------------------------------
# vectorless_drop.tcl    Static drop at a vectorless activity, one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] signoff_session.tcl]

# Corner libraries, sign-off's corner names and capacitance factors. The
# table is read first, because its loop variable is named corner too.
source [file join $root_dir flow corners.tcl]

# Case analysis on test_mode and scan_en, as in sign-off
set ::test_controls_free 0

set odb_file $build_dir/final/$design.odb
if {[info exists ::env(DROP_ODB)]} {
  set odb_file [file normalize $::env(DROP_ODB)]
}
set corner    slow
set activity  0.2
set spef_file ""
set out_dir   ""
foreach {name variable} {corner DROP_CORNER activity DROP_ACTIVITY spef_file DROP_SPEF out_dir DROP_DIR} {
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "FAIL  vectorless drop  $message"
  exit 1
}

if {![info exists signoff_corner($corner)]} {
  fail "DROP_CORNER '$corner' is none of slow, typ and fast"
}
if {![string is double -strict $activity] || $activity <= 0.0 || $activity > 1.0} {
  fail "DROP_ACTIVITY '$activity' is not an activity above 0 and at most 1"
}
foreach {label file} [list database $odb_file SPEF $spef_file "technology LEF" $tech_lef] {
  if {$file eq "" || ![file readable $file]} {
    fail "$label '$file' does not exist or cannot be read"
  }
}
if {$out_dir eq "" || ![file isdirectory $out_dir]} {
  fail "DROP_DIR '$out_dir' is no folder"
}
set spef_file [file normalize $spef_file]
if {[file tail $spef_file] ne "$signoff_corner($corner).spef"} {
  fail "$spef_file is not sign-off's SPEF of the $corner corner"
}
set divider [spef_divider $spef_file $corner]
if {![regexp {_(\d+)p(\d+)V_} $signoff_corner($corner) -> volts_int volts_frac]} {
  fail "no supply voltage in the corner name $signoff_corner($corner)"
}
set supply [expr {double("$volts_int.$volts_frac")}]

# ----------------------------------------------------------------------------
# Kit's resistances
# ----------------------------------------------------------------------------

# The database holds the platform's set_layer_rc values, about ten times
# under the kit's for Metal1 and vias, so the layers take the technology
# LEF's resistances again
set channel [open $tech_lef]
set text [regsub -all -line {#.*$} [read $channel] ""]
close $channel
set ohms [dict create]
set layer ""
foreach line [split $text \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    continue
  }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
    dict set ohms $layer $value
  }
}
foreach layer {Metal1 Via1 Metal2 Metal5 TopVia1 TopMetal1} {
  if {![dict exists $ohms $layer]} {
    fail "$tech_lef gives no resistance of $layer"
  }
}

# ----------------------------------------------------------------------------
# Session as sign-off builds it, vectorless activity
# ----------------------------------------------------------------------------

set_thread_count $threads
time_as_signoff $corner $odb_file $spef_file $divider $sdc_file
set tech [ord::get_db_tech]
dict for {layer value} $ohms {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer ne "NULL"} {
    $tech_layer setResistance $value
  }
}

# Every input toggles at the activity per clock period; the clocks keep
# their own
set_power_activity -input -activity $activity
set report [sta::redirect_string_begin]
report_power -digits 4
set report [sta::redirect_string_end]
puts $report
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> total_watts]} {
  fail "report_power gave no total"
}

# ----------------------------------------------------------------------------
# Drop per net, fed at the block pins (the whole TopMetal1 straps)
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $supply
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

set results {}
foreach {net level} [list VDD $supply VSS 0.0] {
  set voltage_file $out_dir/$net.voltage.csv
  analyze_power_grid -net $net -corner $corner -voltage_file $voltage_file
  set channel [open $voltage_file]
  gets $channel header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    fail "$voltage_file has the header '$header'"
  }
  set worst 0.0
  set where ""
  set rows 0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {abs($volts - $level)}]
    incr rows
    if {$drop > $worst} {
      set worst $drop
      set where "$instance ($x, $y)"
    }
  }
  close $channel
  if {!$rows} {
    fail "$voltage_file lists no node"
  }
  lappend results [list $net $worst $where]
}

puts ""
puts "database    $odb_file"
puts "parasitics  [file tail $spef_file]"
puts "corner      $corner ($signoff_corner($corner)), func mode, supply $supply V"
puts "activity    vectorless, $activity at the inputs"
puts "feed        block pins of each net, the whole TopMetal1 straps"
puts "resistance  technology LEF: [join [lmap {layer value} $ohms {format "%s %s" $layer $value}] {, }]"
puts ""
foreach row $results {
  lassign $row net worst where
  puts [format "%-4s  %.2f mV  %.3f%%  at %s" $net [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $where]
}
puts ""
puts [format "RESULT  %s  activity %s  power %.2f mW  VDD %.3f%% (%.2f mV)  VSS %.3f%% (%.2f mV)" \
  $corner $activity [expr {$total_watts * 1e3}] \
  [expr {100.0 * [lindex $results 0 1] / $supply}] [expr {[lindex $results 0 1] * 1e3}] \
  [expr {100.0 * [lindex $results 1 1] / $supply}] [expr {[lindex $results 1 1] * 1e3}]]
exit 0
