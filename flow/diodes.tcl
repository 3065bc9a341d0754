# ----------------------------------------------------------------------------
# diodes.tcl    Antenna diodes at the SRAM macros
# ----------------------------------------------------------------------------
#
# Every input pin of a macro, and every standard-cell input on a net that a
# macro output drives, has an antenna diode of its own on the same net,
# placed beside it. The router's antenna check counts only the wires that it
# draws, but in the GDS the macro's own wire behind each of its pins joins
# the net too (up to 41% of the ratio limit at an SRAM input), and a driver
# or diode protects a gate only through the metal that joins them. A diode
# joined at the pin itself protects the gate against every layer above, on
# whatever route the net takes.
#
# The stages call macro_diodes after every change of the netlist: a target
# is matched to the nearest diode on its net within the reach, each diode to
# one target; an unmatched target takes a diode that no target needs within
# the reach, rewired to its net, or else a new diode. The caller places new
# diodes (legalizer or fill sites) and routes the nets that changed.

# Largest distance, in um, from a target pin to the centre of its diode
set macro_diode_reach  50.0
set macro_diode_prefix macro_diode_

# Targets as {iterm net x y}, with the point in database units: a macro
# input at the edge of the keep-out in front of its pin, a standard-cell
# input at the centre of its cell
proc macro_diode_targets {} {
  global antenna_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round(5.04 * $dbu)}]
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "INPUT"} {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {[$pin yMin] <= [$box yMin]} {
          set y [expr {[$box yMin] - $halo}]
        } elseif {[$pin yMax] >= [$box yMax]} {
          set y [expr {[$box yMax] + $halo}]
        } elseif {[$pin xMin] <= [$box xMin]} {
          set x [expr {[$box xMin] - $halo}]
        } else {
          set x [expr {[$box xMax] + $halo}]
        }
        lappend targets [list $iterm $net $x $y]
      } elseif {$io eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          set sink_inst [$sink getInst]
          set master [$sink_inst getMaster]
          if {[$master isBlock] || [$master getName] eq $antenna_cell
              || [[$sink getMTerm] getIoType] ne "INPUT"} {
            continue
          }
          set cell [$sink_inst getBBox]
          lappend targets [list $sink $net [expr {([$cell xMin] + [$cell xMax]) / 2}] \
            [expr {([$cell yMin] + [$cell yMax]) / 2}]]
        }
      }
    }
  }
  return $targets
}

proc macro_diode_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Matches targets to diodes. Returns {pairs unmatched free}: pairs as
# {target diode distance}, unmatched targets, and diodes that no target took.
proc macro_diode_match {targets} {
  global antenna_cell macro_diode_reach
  set block [ord::get_db_block]
  set reach [expr {$macro_diode_reach * [$block getDbUnitsPerMicron]}]
  set on_net [dict create]
  set all_diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $antenna_cell} {
      continue
    }
    lappend all_diodes $inst
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL"} {
      dict lappend on_net [$net getName] $inst
    }
  }
  set used [dict create]
  set pairs {}
  set unmatched {}
  foreach target $targets {
    lassign $target iterm net x y
    set best {}
    set best_distance {}
    if {[dict exists $on_net [$net getName]]} {
      foreach diode [dict get $on_net [$net getName]] {
        if {[dict exists $used [$diode getName]]} {
          continue
        }
        lassign [macro_diode_centre $diode] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance <= $reach && ($best_distance eq {} || $distance < $best_distance)} {
          set best $diode
          set best_distance $distance
        }
      }
    }
    if {$best eq {}} {
      lappend unmatched $target
    } else {
      dict set used [$best getName] 1
      lappend pairs [list $target $best $best_distance]
    }
  }
  set free {}
  foreach diode $all_diodes {
    if {![dict exists $used [$diode getName]]} {
      lappend free $diode
    }
  }
  return [list $pairs $unmatched $free]
}

# Connects or disconnects a diode's pin. The nets from the macros' data
# outputs to their capture flops are kept from the repairs (flow/gplace.tcl);
# for a diode they are opened and kept again.
proc macro_diode_join {pin net action} {
  set kept [$net isDoNotTouch]
  if {$kept} {
    $net setDoNotTouch 0
  }
  if {$action eq "connect"} {
    $pin connect $net
  } else {
    $pin disconnect
  }
  if {$kept} {
    $net setDoNotTouch 1
  }
}

# Gives every unmatched target a diode. A free diode of this script within
# the reach is rewired; otherwise a new one stands at the target's point
# with status PLACED, for the caller to legalize. Returns a dict with the
# new diodes (new), the rewired ones (rewired) and the names of the nets
# that changed (nets).
proc macro_diodes {} {
  global antenna_cell macro_diode_reach macro_diode_prefix
  set block [ord::get_db_block]
  set reach [expr {$macro_diode_reach * [$block getDbUnitsPerMicron]}]
  set master [[ord::get_db] findMaster $antenna_cell]
  lassign [macro_diode_match [macro_diode_targets]] pairs unmatched free
  set spare {}
  foreach diode $free {
    if {[string match $macro_diode_prefix* [$diode getName]]} {
      lappend spare $diode
    }
  }
  set next 0
  foreach inst [$block getInsts] {
    if {[regexp "^${macro_diode_prefix}(\\d+)\$" [$inst getName] -> index] && $index >= $next} {
      set next [expr {$index + 1}]
    }
  }
  set result [dict create new {} rewired {} nets {}]
  foreach target $unmatched {
    lassign $target iterm net x y
    set best {}
    set best_distance {}
    foreach diode $spare {
      lassign [macro_diode_centre $diode] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance <= $reach && ($best_distance eq {} || $distance < $best_distance)} {
        set best $diode
        set best_distance $distance
      }
    }
    if {$best ne {}} {
      set index [lsearch -exact $spare $best]
      set spare [lreplace $spare $index $index]
      set pin [$best findITerm A]
      set old [$pin getNet]
      if {$old ne "NULL"} {
        dict lappend result nets [$old getName]
        macro_diode_join $pin $old disconnect
      }
      macro_diode_join $pin $net connect
      dict lappend result rewired $best
    } else {
      set diode [odb::dbInst_create $block $master $macro_diode_prefix$next]
      incr next
      $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $diode setPlacementStatus PLACED
      macro_diode_join [$diode findITerm A] $net connect
      dict lappend result new $diode
    }
    dict lappend result nets [$net getName]
  }
  utl::info FLW 170 "antenna diodes at the macros: [llength $pairs] targets matched,\
    [llength [dict get $result rewired]] diodes rewired, [llength [dict get $result new]] new"
  return $result
}

# Puts each new diode on the nearest fill cell that is wide enough, in a
# routed database whose other cells stay where they are. Returns the names
# of the fill cells taken.
proc macro_diodes_on_fill {diodes} {
  global fill_cells
  set block [ord::get_db_block]
  set taken {}
  foreach diode $diodes {
    set width [[$diode getMaster] getWidth]
    lassign [macro_diode_centre $diode] x y
    set best {}
    set best_distance {}
    foreach fill [$block getInsts] {
      set master [$fill getMaster]
      if {[$master getName] ni $fill_cells || [$master getWidth] < $width} {
        continue
      }
      lassign [macro_diode_centre $fill] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $fill
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      utl::error FLW 171 "no fill cell left for [$diode getName]"
    }
    lassign [$best getLocation] fx fy
    set orient [$best getOrient]
    lappend taken [$best getName]
    odb::dbInst_destroy $best
    $diode setOrient $orient
    $diode setLocation $fx $fy
    $diode setPlacementStatus PLACED
  }
  return $taken
}

# Writes one line per target and returns the number of targets without a
# diode within the reach
proc macro_diode_report {file} {
  global macro_diode_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set targets [macro_diode_targets]
  lassign [macro_diode_match $targets] pairs unmatched free
  set channel [open $file w]
  puts $channel "# Written by flow/diodes.tcl: antenna diode of each macro input and of each input on a macro output's net"
  puts $channel "# target pin, net, diode, distance in um from the target's point to the diode's centre (reach $macro_diode_reach um)"
  set largest 0.0
  foreach pair $pairs {
    lassign $pair target diode distance
    lassign $target iterm net
    set um [expr {$distance / double($dbu)}]
    set largest [expr {max($largest, $um)}]
    puts $channel [format "%s/%s %s %s %.2f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$net getName] [$diode getName] $um]
  }
  foreach target $unmatched {
    lassign $target iterm net
    puts $channel [format "%s/%s %s NONE" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
  }
  puts $channel [format "# %d targets, %d with a diode (largest distance %.2f um), %d without; %d diodes on no target" \
    [llength $targets] [llength $pairs] $largest [llength $unmatched] [llength $free]]
  close $channel
  utl::info FLW 172 [format "%d macro antenna targets, %d without a diode within %.1f um, largest distance %.2f um" \
    [llength $targets] [llength $unmatched] $macro_diode_reach $largest]
  return [llength $unmatched]
}
