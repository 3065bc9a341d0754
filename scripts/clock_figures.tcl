# ----------------------------------------------------------------------------
# clock_figures.tcl    Clock figures of gated and ungated sinks, one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] signoff_session.tcl]
package require json

# Corner libraries, sign-off's corner names and capacitance factors. The
# table is read first, because its loop variable is named corner too.
source [file join $root_dir flow corners.tcl]

# Case analysis on test_mode and scan_en, as in sign-off
set ::test_controls_free 0

set odb_file $build_dir/final/$design.odb
if {[info exists ::env(FIGURES_ODB)]} {
  set odb_file [file normalize $::env(FIGURES_ODB)]
}
set corner    ""
set spef_file ""
set report    ""
foreach {name variable} {corner FIGURES_CORNER spef_file FIGURES_SPEF report FIGURES_REPORT} {
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "FAIL  clock figures  $message"
  exit 1
}

if {![info exists signoff_corner($corner)]} {
  fail "FIGURES_CORNER '$corner' is none of slow, typ and fast"
}
foreach {label file} [list database $odb_file SPEF $spef_file report $report] {
  if {$file eq "" || ![file readable $file]} {
    fail "$label '$file' does not exist or cannot be read"
  }
}
set spef_file [file normalize $spef_file]
if {[file tail $spef_file] ne "$signoff_corner($corner).spef"} {
  fail "$spef_file is not sign-off's SPEF of the $corner corner"
}
set divider [spef_divider $spef_file $corner]

set channel [open $report]
set signoff_report [json::json2dict [read $channel]]
close $channel
set figures        [dict get $signoff_report figures]
set signoff_checks [dict get $signoff_report checks]

proc signoff_figure {key} {
  global figures report
  if {![dict exists $figures $key]} {
    fail "$report holds no figure $key"
  }
  return [dict get $figures $key]
}

# ----------------------------------------------------------------------------
# Session as sign-off builds it
# ----------------------------------------------------------------------------

set_thread_count $threads
time_as_signoff $corner $odb_file $spef_file $divider $sdc_file
set block [ord::get_db_block]

# The session must give sign-off's own worst slacks
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_slack  [expr {[sta::worst_slack_cmd min] * 1e9}]
foreach {check slack} [list setup $setup_slack hold $hold_slack] {
  set expected [signoff_figure ${check}_slack_func_$signoff_corner($corner)_ns]
  if {abs($slack - $expected) > 0.0005} {
    fail [format "%s slack %+.6f ns differs from sign-off's %+.6f ns" $check $slack $expected]
  }
}

# ----------------------------------------------------------------------------
# Gate copies and the registers behind them
# ----------------------------------------------------------------------------

# Each copy drives one buffer, and the buffer its registers
set gates {}
set behind [dict create]
set rtl_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate} {
    continue
  }
  set gate [$inst getName]
  lappend gates $gate
  if {![regexp {_\d+$} $gate]} {
    incr rtl_gates
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    fail "clock gate $gate drives nothing"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] getName] in $clock_buffers} {
      foreach out [$load getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          foreach sink [[$out getNet] getITerms] {
            if {[$sink isInputSignal]} {
              dict set behind [[$sink getInst] getName] $gate
            }
          }
        }
      }
    } else {
      dict set behind [$load getName] $gate
    }
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Rising edge of the clock, early and late, and the midpoint that the port
# budgets count from
proc arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name]
        || $name ne $clock} {
      return {}
    }
    lappend found [sta::time_sta_ui [$path arrival]]
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

proc spread {values} {
  if {![llength $values]} {
    return {0 - - - -}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

set gate_set [dict create]
foreach gate $gates {
  dict set gate_set $gate 1
}

set rows {}
set flops 0
set gated_flops 0
set gate_arrivals [dict create clk {} pclk {}]
set gate_delays   [dict create clk {} pclk {}]
set gate_time     [dict create]
foreach clock {clk pclk} {
  set sinks [dict create gated {} ungated {} SRAMs {}]
  set all {}
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock]] -filter "is_clock"] {
    set inst   [sta::sta_to_db_inst [$pin instance]]
    set name   [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $gate_set $name]} {
      continue
    }
    set time [arrival $pin $clock]
    if {[$master isBlock]} {
      # BIST clocks are tied off and take no clock
      if {$time ne ""} {
        dict lappend sinks SRAMs $time
      }
      continue
    }
    if {$time eq ""} {
      fail "[get_full_name $pin] has no arrival of $clock"
    }
    incr flops
    lappend all $time
    if {[dict exists $behind $name]} {
      incr gated_flops
      dict lappend sinks gated $time
      lappend gated_pins($clock) [list $name $time]
    } else {
      dict lappend sinks ungated $time
    }
  }
  if {![llength $all]} {
    fail "no register of $clock has an arrival"
  }

  # The register mean must be the reference that the port budgets use
  set mean [lindex [spread $all] 2]
  set reference [mean_clock_arrival $clock]
  if {abs($mean - $reference) > 0.0005} {
    fail [format "%s register mean %.4f ns differs from the port budgets' reference %.4f ns" $clock $mean $reference]
  }
  set expected [signoff_figure clock_arrival_${clock}_func_$signoff_corner($corner)_ns]
  if {abs($mean - $expected) > 0.0005} {
    fail [format "%s register mean %.4f ns differs from sign-off's %.4f ns" $clock $mean $expected]
  }
  dict set means $clock $mean

  # Gate copies are no registers to the timer, so their pins are found by name
  foreach gate $gates {
    set time [arrival [sta::find_pin $gate/CLK] $clock]
    if {$time ne ""} {
      dict lappend gate_arrivals $clock $time
      dict set gate_time $gate $time
    }
  }
  foreach kind {gated ungated SRAMs} {
    lappend rows [list $clock $kind {*}[spread [dict get $sinks $kind]]]
  }
  lappend rows [list $clock "all flops" {*}[spread $all]]
}

# Gate and buffer delay, from the copy's clock pin to its registers' pins
foreach clock {clk pclk} {
  if {![info exists gated_pins($clock)]} {
    continue
  }
  foreach entry $gated_pins($clock) {
    lassign $entry name time
    set gate [dict get $behind $name]
    if {![dict exists $gate_time $gate]} {
      fail "clock gate $gate of $name has no arrival"
    }
    dict lappend gate_delays $clock [expr {$time - [dict get $gate_time $gate]}]
  }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers that a budgeted port's path starts or ends at, against their
# clock's mean, as the sign-off's port skew is taken. The resets have no
# port budget.
set port_registers [dict create]
set budgeted {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n presetn}} {
    lappend budgeted $port
  }
}
foreach end [find_timing_paths -from $budgeted -path_delay max \
               -group_path_count 1000000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [[$end pin] instance]] 1
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max \
               -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [get_property $end startpoint]
  if {![$start is_top_level_port]} {
    dict set port_registers [get_full_name [$start instance]] 1
  }
}
set port_rows {}
foreach clock {clk pclk} {
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock]] -filter "is_clock"] {
    set name [get_full_name [$pin instance]]
    if {![dict exists $port_registers $name] || [dict exists $gate_set $name]} {
      continue
    }
    if {[[sta::sta_to_db_inst [$pin instance]] getMaster] ne "NULL"
        && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set time [arrival $pin $clock]
    if {$time eq ""} {
      continue
    }
    incr count
    set off [expr {$time - [dict get $means $clock]}]
    if {abs($off) > abs($worst)} {
      set worst $off
      set worst_pin [get_full_name $pin]
    }
  }
  lappend port_rows [list $clock $count $worst $worst_pin]

  # Sign-off's own figure and count, to its printed digits
  set item ""
  foreach entry [dict get $signoff_checks clocks items] {
    if {[dict get $entry name] eq "port_skew/func/$signoff_corner($corner)/$clock"} {
      set item [dict get $entry text]
    }
  }
  if {![regexp {^([0-9.]+) ns .* of (\d+) port registers} $item -> signoff_spread signoff_count]} {
    fail "$report holds no port skew of $clock at $signoff_corner($corner)"
  }
  if {$count != $signoff_count || abs(abs($worst) - $signoff_spread) > 0.0005} {
    fail [format "%s port registers: %d within %.4f ns here, %d within %s ns in sign-off" \
      $clock $count [expr {abs($worst)}] $signoff_count $signoff_spread]
  }
}

# ----------------------------------------------------------------------------
# Clock-gating checks
# ----------------------------------------------------------------------------

set enable_pins {}
foreach gate $gates {
  lappend enable_pins [sta::find_pin $gate/GATE]
}
set checks {}
foreach side {max min} {
  set end [lindex [find_timing_paths -to $enable_pins -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$end eq ""} {
    fail "no $side path reaches a clock gate's enable"
  }
  lappend checks [list [expr {$side eq "max" ? "setup" : "hold"}] [expr {[$end slack] * 1e9}] \
    [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts ""
puts "database    $odb_file"
puts "parasitics  [file tail $spef_file]"
puts "corner      $corner ($signoff_corner($corner)), func mode, constraints [file tail $sdc_file]"
puts [format "sign-off    setup %+.4f ns and hold %+.4f ns, equal in this session" $setup_slack $hold_slack]
puts ""
puts "Insertion delay, rising edge, midway between early and late arrival"
puts ""
puts "clock  sinks        count   min        mean       max        skew"
foreach row $rows {
  lassign $row clock kind count low mean high skew
  if {!$count} {
    puts [format "%-6s %-11s %6d" $clock $kind 0]
    continue
  }
  puts [format "%-6s %-11s %6d   %.3f ns   %.3f ns   %.3f ns   %.3f ns" $clock $kind $count $low $mean $high $skew]
}
puts ""
puts "Gate copies: arrival at their clock pins, and the gate and buffer delay"
puts "from there to each register behind them"
puts ""
puts "clock  figure       count   min        mean       max        spread"
foreach clock {clk pclk} {
  foreach {label values} [list "gate pin" [dict get $gate_arrivals $clock] "gate+buffer" [dict get $gate_delays $clock]] {
    lassign [spread $values] count low mean high skew
    if {!$count} {
      puts [format "%-6s %-11s %6d" $clock $label 0]
      continue
    }
    puts [format "%-6s %-11s %6d   %.3f ns   %.3f ns   %.3f ns   %.3f ns" $clock $label $count $low $mean $high $skew]
  }
}

puts ""
puts [format "clock gates  %d in the RTL, %d copies, %d flops behind them of %d (%.1f%%)" \
  $rtl_gates [llength $gates] $gated_flops $flops [expr {100.0 * $gated_flops / $flops}]]
puts ""
puts "Port registers against their clock's mean"
puts ""
foreach row $port_rows {
  lassign $row clock count worst pin
  puts [format "%-6s %5d registers, mean %.3f ns, farthest %+.3f ns at %s" $clock $count [dict get $means $clock] $worst $pin]
}
puts ""
puts "Worst clock-gating checks, enable to gate"
puts ""
foreach row $checks {
  lassign $row check slack pin start
  puts [format "%-5s  %+.4f ns  %s  from %s" $check $slack $pin $start]
}
puts ""
lassign [lindex $port_rows 0] clock count worst
puts [format "RESULT  %s  gates %d copies %d gated flops %d of %d  clk mean %.3f port spread %.3f (sign-off's)  gating setup %+.4f hold %+.4f" \
  $corner $rtl_gates [llength $gates] $gated_flops $flops [dict get $means clk] [expr {abs($worst)}] \
  [lindex $checks 0 1] [lindex $checks 1 1]]
exit 0
