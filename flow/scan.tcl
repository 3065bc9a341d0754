# ----------------------------------------------------------------------------
# scan.tcl    Scan chains stitched by placed location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc port_net {name} {
  global block
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 10 "port $name has no net"
  }
  return $net
}

proc scan_flops_of {clock} {
  set flops {}
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------

# Every synchronizer wrapper names its first stage meta. A first stage is
# chained directly ahead of its own second stage, so it drives nothing new
# and no chain ends on it.
set second_stage [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match *.meta_reg $name] || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set next {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] != 1} {
    utl::error FLW 11 "$name drives [llength $next] flops, not one second stage"
  }
  dict set second_stage $inst [lindex $next 0]
}
set paired [dict values $second_stage]

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Flops are cut into horizontal bands of equal count, one per chain. Each
# band is walked in an even number of strips about 50 um tall, west to east
# and back, so every chain starts and ends at the west edge near its pins.
proc snake {units} {
  set low  1e12
  set high -1e12
  foreach unit $units {
    set y [lindex [[lindex $unit 0] getLocation] 1]
    set low  [expr {min($low, $y)}]
    set high [expr {max($high, $y)}]
  }
  set count  [expr {2 * max(1, round(($high - $low) / [ord::microns_to_dbu 100]))}]
  set height [expr {($high - $low + 1.0) / $count}]

  set strips [dict create]
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    dict lappend strips [expr {int(($y - $low) / $height)}] [list $x $unit]
  }
  set order {}
  for {set strip 0} {$strip < $count} {incr strip} {
    if {![dict exists $strips $strip]} {
      continue
    }
    set sorted [lsort -integer -index 0 [dict get $strips $strip]]
    if {$strip % 2} {
      set sorted [lreverse $sorted]
    }
    foreach entry $sorted {
      lappend order {*}[lindex $entry 1]
    }
  }
  return $order
}

# The port buffers come later, so a chain must not end on a flop whose Q
# already drives a port; a lone flop from near the end takes the last place.
proc drives_port {inst} {
  set net [[$inst findITerm Q] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]]}]
}

proc free_end {order} {
  global second_stage paired
  if {![drives_port [lindex $order end]]} {
    return $order
  }
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $order $i]
    if {![drives_port $inst] && ![dict exists $second_stage $inst] && $inst ni $paired} {
      return [concat [lreplace $order $i $i] [list $inst]]
    }
  }
  utl::error FLW 14 "every flop of a chain drives a port"
}

proc chains_of {flops count} {
  global second_stage paired
  set units {}
  foreach inst $flops {
    if {$inst in $paired} {
      continue
    }
    if {[dict exists $second_stage $inst]} {
      lappend units [list $inst [dict get $second_stage $inst]]
    } else {
      lappend units [list $inst]
    }
  }

  set by_height {}
  foreach unit $units {
    lappend by_height [list [lindex [[lindex $unit 0] getLocation] 1] $unit]
  }
  set by_height [lsort -integer -index 0 $by_height]

  set chains {}
  set total [llength $flops]
  set taken 0
  set band {}
  foreach entry $by_height {
    set unit [lindex $entry 1]
    lappend band $unit
    incr taken [llength $unit]
    if {$taken >= $total * ([llength $chains] + 1) / $count && [llength $chains] < $count} {
      lappend chains [free_end [snake $band]]
      set band {}
    }
  }
  if {[llength $band]} {
    lappend chains [free_end [snake $band]]
  }
  while {[llength $chains] < $count} {
    lappend chains {}
  }
  return $chains
}

set clk_flops  [scan_flops_of clk]
set pclk_flops [scan_flops_of pclk]
set chains [concat [chains_of $clk_flops 8] [chains_of $pclk_flops 1]]

set scan_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_count
  }
}
set chained [expr {[llength $clk_flops] + [llength $pclk_flops]}]
if {$chained != $scan_count} {
  utl::error FLW 15 "[expr {$scan_count - $chained}] of $scan_count scan flops have no clock"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set enable [port_net scan_en]
set chain_file [open $build_dir/gplace/scan_chains.txt w]
puts $chain_file "# chain clock position instance, position 0 next to scan_in"

set index 0
foreach chain $chains {
  set clock [expr {$index < 8 ? "clk" : "pclk"}]
  set previous [port_net "scan_in\[$index\]"]
  set position 0
  foreach inst $chain {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $q connect $previous
    }
    puts $chain_file "$index $clock $position [string map {\\ {}} [$inst getName]]"
    incr position
  }

  # scan_out is tied low in the RTL: the port leaves its tie net, and the
  # tie cell goes once nothing else hangs on that net
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  if {![llength [$tied getBTerms]]} {
    set ties {}
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        set ties {}
        break
      }
      lappend ties [$iterm getInst]
    }
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    if {[llength $ties]} {
      odb::dbNet_destroy $tied
    }
  }
  $port connect $previous

  if {$position == 0} {
    utl::warn FLW 12 "scan chain $index on $clock has no flops"
  }
  utl::info FLW 13 "scan chain $index on $clock: $position flops"
  incr index
}
close $chain_file
