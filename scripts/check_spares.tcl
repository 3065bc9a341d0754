# ----------------------------------------------------------------------------
# check_spares.tcl    Spare cell groups, their ties and their reach
# ----------------------------------------------------------------------------

set root_dir [file dirname [file dirname [file normalize [info script]]]]
set design   mattole_fwd
set odb_file $root_dir/build/$design/final/$design.odb
if {[info exists ::env(SPARES_ODB)]} {
  set odb_file [file normalize $::env(SPARES_ODB)]
}

# Cells of a group by role, as eco/spares.tcl places them
set roles {
  nand2_a  sg13g2_nand2_2
  nand2_b  sg13g2_nand2_2
  nor2_a   sg13g2_nor2_2
  nor2_b   sg13g2_nor2_2
  inv_a    sg13g2_inv_2
  inv_b    sg13g2_inv_2
  buf      sg13g2_buf_2
  mux2     sg13g2_mux2_2
  a21oi    sg13g2_a21oi_2
  o21ai    sg13g2_o21ai_1
  xor2     sg13g2_xor2_1
  flop     sg13g2_dfrbpq_1
  tielo_a  sg13g2_tielo
  tielo_b  sg13g2_tielo
  tielo_c  sg13g2_tielo
}
set ties {a b c}

# Cells taken by a metal-only change, by instance name: exempt from the
# tie and open-output items and from the reach
set taken {}
if {[info exists ::env(SPARES_TAKEN)]} {
  set taken [regexp -all -inline {\S+} $::env(SPARES_TAKEN)]
}

set failures {}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {![file exists $odb_file]} {
  puts "FAIL  spares       $odb_file does not exist"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
puts "database $odb_file"

# ----------------------------------------------------------------------------
# Expected groups
# ----------------------------------------------------------------------------

# The count and pitch are those that eco/spares.tcl wrote into the database,
# unless SPARES_GROUPS gives the count, so a group removed whole is missed
set count ""
set property [odb::dbIntProperty_find $block spare_groups]
if {$property ne "NULL" && $property ne ""} {
  set count [$property getValue]
}
if {[info exists ::env(SPARES_GROUPS)]} {
  set count $::env(SPARES_GROUPS)
}
set pitch {}
foreach axis {x y} {
  set property [odb::dbDoubleProperty_find $block spare_pitch_$axis]
  if {$property ne "NULL" && $property ne ""} {
    lappend pitch [$property getValue]
  }
}
if {$count eq ""} {
  puts "FAIL  spares       no spare_groups property in the database and no SPARES_GROUPS"
  exit 1
}
if {[llength $pitch] != 2} {
  puts "FAIL  spares       no spare_pitch_x and spare_pitch_y properties in the database"
  exit 1
}

# Every site lies within half a tile on each axis of its tile's point,
# counted along the wires, and a point over a macro moves by up to half the
# shorter side of a tile, so no logic cell may lie farther from a group than
# the mean pitch and half the smaller one
lassign $pitch pitch_x pitch_y
set bound [expr {($pitch_x + $pitch_y) / 2 + min($pitch_x, $pitch_y) / 2}]
puts [format "%d groups expected, pitch %.1f x %.1f um, reach bound %.0f um" $count $pitch_x $pitch_y $bound]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set role_master [dict create {*}$roles]
set found [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_(\d+)_(\w+)$} $name -> number role] || ![dict exists $role_master $role]} {
    lappend failures "$name is no role of a spare group"
    continue
  }
  set number [scan $number %d]
  if {$number < 1 || $number > $count} {
    lappend failures "$name lies outside the $count groups expected"
    continue
  }
  dict set found $number $role $inst
}

foreach name $taken {
  if {![regexp {^spare_(\d+)_(\w+)$} $name -> number role] || ![dict exists $found [scan $number %d] $role]} {
    lappend failures "$name in SPARES_TAKEN is no spare cell of the database"
  }
}

set by_master [dict create]
set complete 0
set places [dict create]
for {set number 1} {$number <= $count} {incr number} {
  set group [format spare_%02d $number]
  if {![dict exists $found $number]} {
    lappend failures "$group is missing"
    continue
  }
  set cells [dict get $found $number]
  set missing {}
  dict for {role master} $role_master {
    if {![dict exists $cells $role]} {
      lappend missing $role
    }
  }
  if {[llength $missing]} {
    lappend failures "$group lacks [join $missing {, }]"
    continue
  }

  # Three tie nets, each driven by its own tie cell of the group, reaching
  # no port, no cell of another group or of the design, and at most eight
  # input pins
  set group_faults [llength $failures]
  set tie_nets {}
  foreach tie $ties {
    set net [$block findNet ${group}_tie_$tie]
    if {$net eq "NULL"} {
      lappend failures "$group has no net ${group}_tie_$tie"
      continue
    }
    lappend tie_nets [$net getName]
    if {[llength [$net getBTerms]]} {
      lappend failures "${group}_tie_$tie reaches a port"
    }
    set loads 0
    foreach iterm [$net getITerms] {
      set owner [plain [[$iterm getInst] getName]]
      if {![string match ${group}_* $owner]} {
        lappend failures "${group}_tie_$tie reaches $owner/[[$iterm getMTerm] getName]"
      } elseif {[$iterm isOutputSignal] && $owner ne "${group}_tielo_$tie"} {
        lappend failures "${group}_tie_$tie is driven by $owner"
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 8} {
      lappend failures "${group}_tie_$tie holds $loads pins, above the fanout limit of 8"
    }
  }

  dict for {role inst} $cells {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $role_master $role]} {
      lappend failures "$name is a $master, planned [dict get $role_master $role]"
      continue
    }
    if {![$inst isPlaced]} {
      lappend failures "$name is not placed"
    }
    if {$name in $taken} {
      continue
    }
    # Every input, the clock pin among them, is checked: the flop's clock
    # on a leaf of the clk tree (a buffer's net that no tie drives), every
    # other input on a tie net of the group, every output open but the ties'
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin_net [$iterm getNet]
      set pin_name [$mterm getName]
      if {$role eq "flop" && $pin_name eq "CLK"} {
        set driver NULL
        if {$pin_net ne "NULL"} {
          foreach other [$pin_net getITerms] {
            if {[$other isOutputSignal]} {
              set driver [$other getInst]
            }
          }
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]]} {
          lappend failures "$name/CLK is on no clk tree buffer"
        }
      } elseif {[string match tielo_* $role]} {
        if {$pin_net eq "NULL" || [$pin_net getName] ne "${group}_tie_[string index $role end]"} {
          lappend failures "$name/$pin_name does not drive ${group}_tie_[string index $role end]"
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        if {$pin_net eq "NULL" || [$pin_net getName] ni $tie_nets} {
          lappend failures "$name/$pin_name is on no tie net of $group"
        }
      } elseif {$pin_net ne "NULL"} {
        lappend failures "$name/$pin_name drives [plain [$pin_net getName]]"
      }
    }
    dict lappend by_master $master $name
  }

  # A plain flop, its data tied and its output open, is on no scan chain
  set flop [dict get $cells flop]
  if {[[$flop getMaster] findMTerm SCD] ne "NULL" || [[$flop getMaster] findMTerm SCE] ne "NULL"} {
    lappend failures "[plain [$flop getName]] is a scan flop"
  }

  if {[llength $failures] == $group_faults} {
    incr complete
  }
  set x_low 1e12
  set y_low 1e12
  set x_high -1e12
  set y_high -1e12
  dict for {role inst} $cells {
    set box [$inst getBBox]
    set x_low  [expr {min($x_low, [$box xMin])}]
    set y_low  [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
  }
  dict set places $group [list $x_low $y_low $x_high $y_high]
}

# ----------------------------------------------------------------------------
# Count by master
# ----------------------------------------------------------------------------

set planned [dict create]
foreach {role master} $roles {
  dict incr planned $master $count
}
set placed [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [plain [$inst getName]]]} {
    dict incr placed [[$inst getMaster] getName]
  }
}
puts ""
puts [format "%-18s %8s %8s %8s" master planned found free]
dict for {master number} $planned {
  set seen [expr {[dict exists $placed $master] ? [dict get $placed $master] : 0}]
  set free [expr {[dict exists $by_master $master] ? [llength [dict get $by_master $master]] : 0}]
  puts [format "%-18s %8d %8d %8d" $master $number $seen $free]
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# Logic cells are the standard cells other than fill, decap, antenna
# diodes, ties and spares. Each is measured from its centre to the nearest
# free spare of every master, along the wires. Groups are visited nearest
# first by their outline, which bounds the distance to any of their cells.
proc outline_distance {x y box} {
  lassign $box x_low y_low x_high y_high
  return [expr {max($x_low - $x, $x - $x_high, 0) + max($y_low - $y, $y - $y_high, 0)}]
}

proc reach {block places by_master} {
  set spares [dict create]
  dict for {master names} $by_master {
    foreach name $names {
      regexp {^(spare_\d+)_} $name -> group
      dict lappend spares $group $master [center [$block findInst $name]]
    }
  }
  set worst [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}
        || [string match spare_* [$inst getName]]} {
      continue
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    if {$inputs == 0} {
      continue
    }
    lassign [center $inst] x y
    set order {}
    dict for {group box} $places {
      lappend order [list [outline_distance $x $y $box] $group]
    }
    set nearest [dict create]
    foreach entry [lsort -integer -index 0 $order] {
      lassign $entry floor group
      if {[dict size $nearest] == [dict size $by_master]} {
        set done 1
        dict for {master distance} $nearest {
          if {$distance > $floor} {
            set done 0
            break
          }
        }
        if {$done} {
          break
        }
      }
      if {![dict exists $spares $group]} {
        continue
      }
      foreach {master place} [dict get $spares $group] {
        lassign $place sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {![dict exists $nearest $master] || $distance < [dict get $nearest $master]} {
          dict set nearest $master $distance
        }
      }
    }
    dict for {master distance} $nearest {
      if {![dict exists $worst $master] || $distance > [lindex [dict get $worst $master] 0]} {
        dict set worst $master [list $distance [$inst getName]]
      }
    }
  }
  return $worst
}

set worst [reach $block $places $by_master]
puts ""
puts [format "%-18s %8s %10s  %s" master groups "reach um" "farthest logic cell"]
dict for {master number} $planned {
  if {![dict exists $worst $master]} {
    lappend failures "no free $master is left in any group"
    puts [format "%-18s %8d %10s  %s" $master 0 - -]
    continue
  }
  lassign [dict get $worst $master] distance name
  set distance [expr {$distance / double($dbu)}]
  set groups [dict create]
  foreach spare [dict get $by_master $master] {
    regexp {^(spare_\d+)_} $spare -> group
    dict set groups $group 1
  }
  set groups [dict size $groups]
  puts [format "%-18s %8d %10.1f  %s" $master $groups $distance [plain $name]]
  if {$distance > $bound} {
    lappend failures [format "%s is %.1f um from the nearest free %s, bound %.0f um" \
      [plain $name] $distance $master $bound]
  }
}

# ----------------------------------------------------------------------------
# Table of groups
# ----------------------------------------------------------------------------

if {[info exists ::env(SPARES_TABLE)]} {
  set channel [open $::env(SPARES_TABLE) w]
  set rule "=========  ==========  ==========  ================"
  puts $channel $rule
  puts $channel [format "%-9s  %-10s  %-10s  %s" Group "x (um)" "y (um)" "Outline (um)"]
  puts $channel $rule
  dict for {group box} $places {
    lassign $box x_low y_low x_high y_high
    puts $channel [format "%-9s  %10.2f  %10.2f  %s" $group [expr {$x_low / double($dbu)}] \
      [expr {$y_low / double($dbu)}] [format "%.2f x %.2f" [expr {($x_high - $x_low) / double($dbu)}] \
      [expr {($y_high - $y_low) / double($dbu)}]]]
  }
  puts $channel $rule
  close $channel
  puts ""
  puts "table of groups written to $::env(SPARES_TABLE)"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
if {[llength $failures] || $complete != $count} {
  puts [format "FAIL  spares       %d of %d groups complete, %d faults" $complete $count [llength $failures]]
  foreach line [lrange $failures 0 49] {
    puts "      $line"
  }
  if {[llength $failures] > 50} {
    puts "      and [expr {[llength $failures] - 50}] more"
  }
  exit 1
}
puts [format "PASS  spares       %d groups complete, %d cells taken, the rest tied and open, every logic cell within %.0f um of each master" \
  $count [llength $taken] $bound]
