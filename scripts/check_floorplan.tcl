# ----------------------------------------------------------------------------
# check_floorplan.tcl    Floorplan, pin and scan targets on a database
# ----------------------------------------------------------------------------

set root_dir [file dirname [file dirname [file normalize [info script]]]]
set design   mattole_fwd
set odb_file $root_dir/build/$design/gplace/$design.odb
if {[info exists ::env(FLOORPLAN_ODB)]} {
  set odb_file [file normalize $::env(FLOORPLAN_ODB)]
}

set misses 0

proc report {ok item text} {
  global misses
  if {!$ok} {
    incr misses
  }
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

if {![file exists $odb_file]} {
  puts "FAIL  database               $odb_file does not exist"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
puts "database $odb_file"

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_w  [expr {$core_ux - $core_lx}]
set core_h  [expr {$core_uy - $core_ly}]

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

set macros       {}
set cell_area    0.0
set macro_area   0.0
set placed_cells 0
set cells        0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[$inst isPlaced]} {
      incr placed_cells
    }
  }
}
set placed [expr {$cells > 0 && $placed_cells == $cells}]
puts [format "%d cells (%d placed), %d macros" $cells $placed_cells [llength $macros]]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

# The core is sized for 52% once the clock tree and hold buffers are in,
# which add about 2 points, so the placed design must lie between 48 and
# 52%. Below that the core is oversized.
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
report [expr {$utilization >= 48.0 && $utilization <= 52.0}] utilization \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), placed band 48 to 52%%" \
     $utilization $cell_area $macro_area [expr {$core_w * $core_h}]]

set die_w [um [expr {[$die xMax] - [$die xMin]}]]
set die_h [um [expr {[$die yMax] - [$die yMin]}]]
foreach {name width height} [list die $die_w $die_h core $core_w $core_h] {
  set ratio [expr {$width / $height}]
  report [expr {abs($ratio / 1.6 - 1.0) <= 0.02}] "aspect ratio $name" \
    [format "%.3f:1 (%.2f x %.2f um), 1.6:1 within 2%%" $ratio $width $height]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set bad {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX}} {
    lappend bad "[plain [$inst getName]] [$inst getOrient]"
  }
}
report [expr {[llength $macros] == 9 && ![llength $bad]}] "macro orientation" \
  "[llength $macros] macros, R0 or MX only[expr {[llength $bad] ? ": [join $bad {, }]" : ""}]"

# Planned column of each macro: ingress 0 (up) west, 1 (loc) east, 2 (byp)
# with one FIFO half in each column and its table in the street.
set columns(west)   {}
set columns(east)   {}
set columns(street) {}
set unknown {}
foreach inst $macros {
  set name [plain [$inst getName]]
  if {![regexp {g_ingress\[(\d)\]\.u_(fifo|lookup)\.} $name -> port unit]} {
    lappend unknown $name
    continue
  }
  set box [$inst getBBox]
  set entry [list $name $port $unit [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  lappend by_port($port,$unit) $entry
}
report [expr {![llength $unknown]}] "macro names" \
  "[expr {[llength $unknown] ? "no port in: [join $unknown {, }]" : "every macro belongs to an ingress port"}]"

foreach key [array names by_port] {
  lassign [split $key ,] port unit
  foreach entry $by_port($key) {
    if {$unit eq "lookup"} {
      set column [lindex {west east street} $port]
    } elseif {$port == 2} {
      set column [expr {[lindex $entry 3] + [lindex $entry 5] < $core_lx + $core_ux ? "west" : "east"}]
    } else {
      set column [lindex {west east} $port]
    }
    lappend columns($column) $entry
  }
}

# A column is as wide as its widest macro plus 40 um; the street lies
# between the columns and holds the bypass table at the north edge.
set column_w 0.0
foreach inst $macros {
  set column_w [expr {max($column_w, [um [[$inst getMaster] getWidth]] + 40.0)}]
}
set west_edge [expr {$core_lx + $column_w}]
set east_edge [expr {$core_ux - $column_w}]
set bad {}
foreach entry $columns(west) {
  if {[lindex $entry 5] > $west_edge} {
    lappend bad "[lindex $entry 0] east of x=[format %.1f $west_edge]"
  }
}
foreach entry $columns(east) {
  if {[lindex $entry 3] < $east_edge} {
    lappend bad "[lindex $entry 0] west of x=[format %.1f $east_edge]"
  }
}
foreach entry $columns(street) {
  lassign $entry name port unit lx ly ux uy
  if {$lx < $west_edge || $ux > $east_edge} {
    lappend bad "$name outside the street"
  }
  if {$core_uy - $uy > 40.0} {
    lappend bad "$name [format %.1f [expr {$core_uy - $uy}]] um below the north edge"
  }
}

# Column order, top down: the port's two FIFO halves (bypass shares the
# third level), then the table
foreach column {west east} port {0 1} {
  set stack [lsort -real -decreasing -index 4 $columns($column)]
  set order {}
  foreach entry $stack {
    lappend order "[lindex $entry 1][string index [lindex $entry 2] 0]"
  }
  set planned [list ${port}f ${port}f 2f ${port}l]
  if {$order ne $planned} {
    lappend bad "$column column holds {$order} top down, planned {$planned}"
  }
  set below $core_ly
  foreach entry [lreverse $stack] {
    set channel [expr {[lindex $entry 4] - $below}]
    if {$channel < 70.0} {
      lappend bad "[lindex $entry 0] over a [format %.1f $channel] um channel"
    }
    set below [lindex $entry 6]
  }
}
report [expr {![llength $bad]}] "macro regions" \
  "[expr {[llength $bad] ? [join $bad {; }] : "columns, street and channels of 70 um as planned"}]"

set band [expr {1e9}]
foreach column {west east} {
  foreach entry $columns($column) {
    set band [expr {min($band, [lindex $entry 4] - $core_ly)}]
  }
}
puts [format "      south band             %.1f um below the lowest column macro" $band]

# Keep-outs: no row and no cell within 5 um of a macro
set keepout 5.0
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set lx [expr {[um [$box xMin]] - $keepout}]
  set ly [expr {[um [$box yMin]] - $keepout}]
  set ux [expr {[um [$box xMax]] + $keepout}]
  set uy [expr {[um [$box yMax]] + $keepout}]
  set nearest 1e9
  foreach row [$block getRows] {
    set r [$row getBBox]
    set dx [expr {max([um [$r xMin]] - [um [$box xMax]], [um [$box xMin]] - [um [$r xMax]], 0.0)}]
    set dy [expr {max([um [$r yMin]] - [um [$box yMax]], [um [$box yMin]] - [um [$r yMax]], 0.0)}]
    set nearest [expr {min($nearest, max($dx, $dy))}]
  }
  if {$nearest < $keepout} {
    lappend bad "[plain [$inst getName]] has rows [format %.2f $nearest] um away"
  }
  set halo [$inst getHalo]
  if {$halo ne "NULL" && $halo ne ""} {
    puts "      halo                   [plain [$inst getName]] has an instance halo"
  }
}
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set c [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    set dx [expr {max([um [$c xMin]] - [um [$m xMax]], [um [$m xMin]] - [um [$c xMax]], 0.0)}]
    set dy [expr {max([um [$c yMin]] - [um [$m yMax]], [um [$m yMin]] - [um [$c yMax]], 0.0)}]
    if {max($dx, $dy) < $keepout} {
      lappend intruders "[plain [$inst getName]] by [plain [$macro getName]]"
    }
  }
}
# Global placement spreads cells without regard to rows, so on a globally
# placed database only the rows are held to the keep-outs
set legal [expr {![info exists ::env(FLOORPLAN_GLOBAL)] || $::env(FLOORPLAN_GLOBAL) eq "0"}]
if {[llength $intruders] && $legal} {
  lappend bad "[llength $intruders] cells inside a keep-out, such as [join [lrange $intruders 0 2] {, }]"
} elseif {[llength $intruders]} {
  puts "      global placement       [llength $intruders] cells inside a keep-out, not judged before legal placement"
}
report [expr {![llength $bad]}] keep-outs \
  "[expr {[llength $bad] ? [join [lrange $bad 0 9] {; }] : "rows and cells at least $keepout um from every macro"}]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set order_file $root_dir/build/$design/pin_order.txt
exec python3 $root_dir/scripts/pin_order.py --out $order_file
set channel [open $order_file]
set planned_south {}
set planned_edge [dict create]
foreach line [split [read $channel] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line edge pin
  dict set planned_edge $pin $edge
  if {$edge eq "south"} {
    lappend planned_south $pin
  }
}
close $channel

set south {}
set wrong_side {}
set unplaced {}
set top_pin_layer 0
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $planned_edge $name]} {
    lappend wrong_side "$name is not in the pin order"
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  if {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } else {
    set edge inside
  }
  if {$edge ne [dict get $planned_edge $name]} {
    lappend wrong_side "$name on the $edge edge"
  }
  if {$edge eq "south"} {
    lappend south [list $name $x]
  }
  foreach bpin $bpins {
    foreach shape [$bpin getBoxes] {
      lappend pin_layers([[$shape getTechLayer] getName]) $name
    }
  }
}
report [expr {![llength $unplaced]}] "pins placed" \
  "[expr {[llength $unplaced] ? "[llength $unplaced] unplaced: [join [lrange $unplaced 0 9] {, }]" : "every signal pin is placed"}]"
report [expr {![llength $wrong_side]}] "pin sides" \
  "[expr {[llength $wrong_side] ? [join [lrange $wrong_side 0 9] {; }] : "data and credit pins south, all others west"}]"

set found_south {}
foreach entry [lsort -real -index 1 $south] {
  lappend found_south [lindex $entry 0]
}
set first ""
for {set i 0} {$i < [llength $planned_south]} {incr i} {
  if {[lindex $found_south $i] ne [lindex $planned_south $i]} {
    set first "position $i holds [lindex $found_south $i], planned [lindex $planned_south $i]"
    break
  }
}
report [expr {$first eq ""}] "south pin order" \
  "[expr {$first eq "" ? "[llength $found_south] pins in the link bus order, west to east" : $first}]"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set tech [[ord::get_db] getTech]
set lowest  [[$tech findLayer Metal1] getRoutingLevel]
set highest [[$tech findLayer TopMetal1] getRoutingLevel]

set bad {}
foreach layer [array names pin_layers] {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level < $lowest || $level > $highest} {
    lappend bad "pins on $layer"
  }
}

# The flow's own setting, as the flow reads it
source $root_dir/flow/setup.tcl
lassign [split $signal_layers -] bottom top
foreach layer [list $bottom $top] {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level < $lowest || $level > $highest} {
    lappend bad "signal routing reaches $layer"
  }
}
report [expr {![llength $bad]}] "routing layers" \
  "[expr {[llength $bad] ? [join $bad {; }] : "signals $signal_layers, pins on [join [lsort [array names pin_layers]] {, }], within Metal1 to TopMetal1"}]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_scan_flop {master} {
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isBlock]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Next chain element from a net, through buffers and inverters: a scan
# flop's SCD pin or a scan_out port
proc chain_next {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [plain [$bterm getName]]]} {
        lappend found [list port [plain [$bterm getName]]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $master] && [output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst]
      }
    }
  }
  return $found
}

# Clock port behind a register's clock pin, through buffers and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [plain [$bterm getName]]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set clock_pin $iterm
        }
      }
    }
    set net [$clock_pin getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    incr scan_flops
  }
}

if {!$placed} {
  puts "      scan chains            not judged before placement, $scan_flops scan flops"
} elseif {$scan_flops == 0} {
  report 0 "scan chains" "a placed database without scan flops"
} else {
  set bad {}
  set lengths {}
  set chained 0
  for {set k 0} {$k < 9} {incr k} {
    set want [expr {$k < 8 ? "clk" : "pclk"}]
    set bterm [$block findBTerm "scan_in\[$k\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend bad "scan_in\[$k\] is not connected"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set roots {}
    while {1} {
      set next [chain_next $net]
      if {[llength $next] != 1} {
        lappend bad "chain $k splits or stops after $length flops"
        break
      }
      lassign [lindex $next 0] kind item
      if {$kind eq "port"} {
        if {$item ne "scan_out\[$k\]"} {
          lappend bad "chain $k ends on $item"
        }
        break
      }
      incr length
      set root [clock_root $item]
      if {$root ni $roots} {
        lappend roots $root
      }
      set net [[$item findITerm Q] getNet]
      if {$net eq "NULL"} {
        lappend bad "chain $k stops at [plain [$item getName]], whose Q is open"
        break
      }
      if {$length > $scan_flops} {
        lappend bad "chain $k loops"
        break
      }
    }
    if {$roots ne [list $want]} {
      lappend bad "chain $k clocked by {$roots}, planned $want"
    }
    lappend lengths $length
    incr chained $length
  }
  if {$chained != $scan_flops} {
    lappend bad "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
  }
  report [expr {![llength $bad]}] "scan chains" \
    "[expr {[llength $bad] ? [join [lrange $bad 0 9] {; }] : "nine chains, scan_in\[k\] to scan_out\[k\], 0 to 7 on clk and 8 on pclk, lengths $lengths"}]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$misses} {
  puts "FLOORPLAN FAIL  $misses targets missed"
  exit 1
}
puts "FLOORPLAN PASS"
