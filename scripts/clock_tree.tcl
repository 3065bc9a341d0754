# ----------------------------------------------------------------------------
# clock_tree.tcl    Insertion delay, skew and leaf fanout of the trees
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]

set odb_file $build_dir/cts/$design.odb
if {[info exists ::env(CLOCK_ODB)]} {
  set odb_file [file normalize $::env(CLOCK_ODB)]
}
set corner slow
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
}
if {![file exists $odb_file]} {
  puts "FAIL  clock tree  $odb_file does not exist"
  exit 1
}

define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $odb_file
set ::clock_tree_built 1
read_constraints $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement
puts "database $odb_file, $corner corner, placement parasitics"

# ----------------------------------------------------------------------------
# Arrivals at register and macro clock pins
# ----------------------------------------------------------------------------

foreach clock {clk pclk} {
  set arrivals {}
  set unreached {}
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock]] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || $arrival < -1e3} {
      lappend unreached [get_full_name $pin]
      continue
    }
    lappend arrivals $arrival
  }
  if {![llength $arrivals]} {
    puts "FAIL  clock tree  no arrival at a $clock register"
    exit 1
  }
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {[llength $unreached]} {
    puts "      $clock: [llength $unreached] clock pins without an arrival, such as [lrange $unreached 0 2]"
  }
  puts [format "      %-5s %5d sinks  insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $clock [llength $arrivals] $low $high $mean [expr {$high - $low}]]
}

# ----------------------------------------------------------------------------
# Leaf fanout and weak cells on clock nets
# ----------------------------------------------------------------------------

# Nets are traced from the clock ports through buffers, inverters and
# clock gates
set block [ord::get_db_block]
set worst 0
set worst_net ""
set weak {}
set nets {}
foreach port {clk pclk} {
  lappend nets [[$block findBTerm $port] getNet]
}
set seen [dict create]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  set loads 0
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      if {[string match *_1 $master] && $master ne $clock_gate} {
        lappend weak "[$inst getName] ($master)"
      }
      continue
    }
    incr loads
    if {[regexp {^sg13g2_(buf|inv)_1$} $master]} {
      lappend weak "[$inst getName] ($master)"
    }
    if {[regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  if {$loads > $worst} {
    set worst $loads
    set worst_net [$net getName]
  }
}
puts "      [dict size $seen] clock nets traced from clk and pclk"
puts [format "      largest clock-net fanout %d (%s)" $worst [string map {\\ {}} $worst_net]]
puts "      drive-1 drivers on clock nets other than the clock gate: [llength $weak]"

set ok [expr {$worst <= 8 && ![llength $weak]}]
puts [format "%s  clock tree  fanout at most 8 and no weak driver on a clock net" [expr {$ok ? "PASS" : "FAIL"}]]
exit [expr {!$ok}]
