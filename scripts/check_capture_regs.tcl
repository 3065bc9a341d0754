# ----------------------------------------------------------------------------
# check_capture_regs.tcl    SRAM capture registers next to their macros
# ----------------------------------------------------------------------------

set root_dir [file dirname [file dirname [file normalize [info script]]]]
set design   mattole_fwd
set odb_file $root_dir/build/$design/gplace/$design.odb
if {[info exists ::env(CAPTURE_ODB)]} {
  set odb_file [file normalize $::env(CAPTURE_ODB)]
}

# Two FIFO halves and one table for each of the three ports
set planned [dict create \
  RM_IHPSG13_1P_256x64_c2_bm_bist 6 \
  RM_IHPSG13_1P_256x32_c2_bm_bist 3]
if {[info exists ::env(CAPTURE_MACROS)]} {
  set planned $::env(CAPTURE_MACROS)
}
set limit 50.0

proc plain {name} {
  return [string map {\\ {}} $name]
}

if {![file exists $odb_file]} {
  puts "FAIL  capture registers  $odb_file does not exist"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
puts "database $odb_file"

proc center {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A flop has a clock pin and takes its data on D; a scan flop's SCD is
# not a data pin here.
proc is_flop {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" &&
                [$master findMTerm GATE] eq "NULL" && ![$master isBlock]}]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
set found [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $planned $master]} {
    lappend macros $inst
    dict incr found $master
  }
}

set failures {}
dict for {master count} $planned {
  set seen [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  if {$seen != $count} {
    lappend failures "$seen instances of $master, $count planned"
  }
}

# ----------------------------------------------------------------------------
# Output bits
# ----------------------------------------------------------------------------

set bits  0
set worst 0.0
set worst_item "none"
foreach macro $macros {
  set macro_name [plain [$macro getName]]
  if {![$macro isPlaced]} {
    lappend failures "$macro_name is not placed"
    continue
  }
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match A_DOUT* $pin]} {
      continue
    }
    incr bits
    set label "$macro_name/$pin"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend failures "$label is open"
      continue
    }

    # Antenna diodes carry no logic and may sit on the net
    set sinks {}
    foreach other [$net getITerms] {
      if {$other eq $iterm || [[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      lappend sinks $other
    }
    if {[llength [$net getBTerms]]} {
      lappend failures "$label also reaches a port"
      continue
    }
    if {[llength $sinks] != 1} {
      lappend failures "$label drives [llength $sinks] pins, not one capture flop"
      continue
    }
    set sink [lindex $sinks 0]
    set flop [$sink getInst]
    set flop_name [plain [$flop getName]]
    if {![is_flop [$flop getMaster]] || [[$sink getMTerm] getName] ne "D"} {
      lappend failures "$label drives $flop_name/[[$sink getMTerm] getName] ([[$flop getMaster] getName]), not a flop's D"
      continue
    }
    if {![$flop isPlaced]} {
      lappend failures "$label drives $flop_name, which is not placed"
      continue
    }

    # Manhattan distance, since the wire will run that way
    lassign [center $iterm] macro_x macro_y
    lassign [center $sink] flop_x flop_y
    set distance [expr {abs($macro_x - $flop_x) + abs($macro_y - $flop_y)}]
    if {$distance > $worst} {
      set worst $distance
      set worst_item "$label to $flop_name"
    }
    if {$distance > $limit} {
      lappend failures [format "%s to %s is %.1f um" $label $flop_name $distance]
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "      worst distance %.1f um, %s" $worst $worst_item]
if {[llength $failures] || $bits == 0} {
  puts [format "FAIL  capture registers  %d of %d output bits, limit %.0f um" \
    [llength $failures] $bits $limit]
  foreach line [lrange $failures 0 49] {
    puts "      $line"
  }
  if {[llength $failures] > 50} {
    puts "      and [expr {[llength $failures] - 50}] more"
  }
  exit 1
}
puts [format "PASS  capture registers  %d macros, %d output bits each to one flop D within %.0f um, worst %.1f um" \
  [llength $macros] $bits $limit $worst]
