# ----------------------------------------------------------------------------
# spares.tcl    Spare cell groups on a grid in filler sites
# ----------------------------------------------------------------------------

if {![info exists spare_reserve]} {
  set spare_reserve 800.0
}
if {![info exists spare_limit]} {
  set spare_limit 52.0
}

set block [ord::get_db_block]
set spare_dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Group
# ----------------------------------------------------------------------------

# Role, master and line of the group's cluster: line 1 is the row above the
# grid point, 0 its own row and -1 the row below
set spare_roles {
  nand2_a  sg13g2_nand2_2    1
  nand2_b  sg13g2_nand2_2    1
  nor2_a   sg13g2_nor2_2     1
  nor2_b   sg13g2_nor2_2     1
  inv_a    sg13g2_inv_2      1
  inv_b    sg13g2_inv_2      1
  buf      sg13g2_buf_2      1
  mux2     sg13g2_mux2_2     0
  a21oi    sg13g2_a21oi_2    0
  o21ai    sg13g2_o21ai_1    0
  xor2     sg13g2_xor2_1     0
  tielo_a  sg13g2_tielo      0
  flop     sg13g2_dfrbpq_1  -1
  tielo_b  sg13g2_tielo     -1
  tielo_c  sg13g2_tielo     -1
}
set spare_ties {tielo_a tielo_b tielo_c}

# Approved list
set channel [open $cell_lists/approved.txt]
set spare_approved [regexp -all -inline {\S+} [read $channel]]
close $channel
set spare_area 0.0
set spare_line_width [dict create]
foreach {role name line} $spare_roles {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || $name ni $spare_approved || $name in $dont_use_cells} {
    utl::error FLW 140 "spare master $name is not an approved cell of the kit"
  }
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($spare_dbu) / $spare_dbu}]
  dict incr spare_line_width $line [$master getWidth]
}

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 141 "the database already holds spare cell [$inst getName]"
  }
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    utl::error FLW 142 "fill cell [$inst getName] still placed; remove the fillers first"
  }
}

# ----------------------------------------------------------------------------
# Group count
# ----------------------------------------------------------------------------

# Utilization as the floorplan check counts it: every cell but fill, and the
# macros, over the core. The room under the limit, less the reserve for the
# hold buffers that the later repairs add, is divided by the area of one
# group and rounded down:
#   budget = floor((limit x core - cells - macros - reserve) / group area)
set core [$block getCoreArea]
set spare_core_x [$core xMin]
set spare_core_y [$core yMin]
set spare_core_w [expr {[$core xMax] - $spare_core_x}]
set spare_core_h [expr {[$core yMax] - $spare_core_y}]
set spare_core_area [expr {double($spare_core_w) * $spare_core_h / $spare_dbu / $spare_dbu}]
set spare_used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set spare_used [expr {$spare_used + double([$master getWidth]) * [$master getHeight] / $spare_dbu / $spare_dbu}]
}
set spare_room [expr {$spare_limit / 100.0 * $spare_core_area - $spare_used}]
set spare_budget [expr {int(floor(($spare_room - $spare_reserve) / $spare_area))}]
utl::info FLW 143 [format "%.0f um2 under %.1f%%, %.0f um2 kept for hold buffers, %.1f um2 a group: %d groups" \
  $spare_room $spare_limit $spare_reserve $spare_area $spare_budget]
if {$spare_budget < 1} {
  utl::error FLW 144 "no room for a spare group"
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# The rows stop at the keep-outs of the macros, so they are the
# standard-cell area
set spare_rows [dict create]
set spare_orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax]]
  dict set spare_orients [$box yMin] [$row getOrient]
  set spare_row_height [expr {[$box yMax] - [$box yMin]}]
  set spare_site [[$row getSite] getWidth]
}

# Places for a cluster: stretches of a row that the rows below and above
# cover as well, at least as wide as the widest line of the group
set spare_half [expr {([tcl::mathfunc::max {*}[dict values $spare_line_width]] + 1) / 2 + 4 * $spare_site}]
set spare_stretches {}
foreach y [lsort -integer [dict keys $spare_rows]] {
  set below [expr {$y - $spare_row_height}]
  set above [expr {$y + $spare_row_height}]
  if {![dict exists $spare_rows $below] || ![dict exists $spare_rows $above]} {
    continue
  }
  foreach middle [dict get $spare_rows $y] {
    foreach low [dict get $spare_rows $below] {
      foreach high [dict get $spare_rows $above] {
        set x0 [tcl::mathfunc::max [lindex $middle 0] [lindex $low 0] [lindex $high 0]]
        set x1 [tcl::mathfunc::min [lindex $middle 1] [lindex $low 1] [lindex $high 1]]
        if {$x1 - $x0 >= 2 * $spare_half} {
          lappend spare_stretches [list $y [expr {$x0 + $spare_half}] [expr {$x1 - $spare_half}]]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The core is cut into columns x lines tiles with a point at the centre of
# each, so that every site lies within half a tile on each axis of its
# point. A point over a macro or its keep-out moves to the nearest cluster
# place, and is dropped if that lies farther than half the shorter side of
# a tile. Of the
# tilings whose tiles are within 1.25:1, the one that keeps the most points
# within the budget is taken, the smaller tiles first on a tie.
set spare_best {}
for {set lines 1} {$lines <= $spare_budget} {incr lines} {
  set pitch_y [expr {double($spare_core_h) / $lines}]
  set widest  [expr {int(floor($spare_core_w / $pitch_y / 0.8))}]
  for {set columns [expr {max(1, int(ceil($spare_core_w / $pitch_y / 1.25)))}]} {$columns <= $widest} {incr columns} {
    if {$columns * $lines > 2 * $spare_budget} {
      break
    }
    set pitch_x [expr {double($spare_core_w) / $columns}]
    set reach [expr {min($pitch_x, $pitch_y) / 2}]
    set points {}
    set moved 0
    for {set j 0} {$j < $lines} {incr j} {
      for {set i 0} {$i < $columns} {incr i} {
        set gx [expr {int($spare_core_x + ($i + 0.5) * $pitch_x)}]
        set gy [expr {int($spare_core_y + ($j + 0.5) * $pitch_y)}]
        set best {}
        foreach stretch $spare_stretches {
          lassign $stretch y x0 x1
          set x [expr {min(max($gx, $x0), $x1)}]
          set distance [expr {abs($x - $gx) + abs($y + $spare_row_height / 2 - $gy)}]
          if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
          }
        }
        if {$best ne {} && [lindex $best 0] <= $reach} {
          lappend points [lrange $best 1 2]
          set moved [expr {max($moved, [lindex $best 0])}]
        }
      }
    }
    set kept [llength $points]
    set size [expr {$pitch_x + $pitch_y}]
    if {$kept <= $spare_budget && ($spare_best eq {} || $kept > [lindex $spare_best 0]
                                   || ($kept == [lindex $spare_best 0] && $size < [lindex $spare_best 1]))} {
      set spare_best [list $kept $size $columns $lines $pitch_x $pitch_y $moved $points]
    }
  }
}
lassign $spare_best spare_groups size columns lines spare_pitch_x spare_pitch_y spare_moved spare_points
set spare_pitch_x [expr {$spare_pitch_x / $spare_dbu}]
set spare_pitch_y [expr {$spare_pitch_y / $spare_dbu}]
utl::info FLW 145 [format "%d groups on %d x %d tiles of %.1f x %.1f um, moved up to %.1f um off the macros" \
  $spare_groups $columns $lines $spare_pitch_x $spare_pitch_y [expr {$spare_moved / double($spare_dbu)}]]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Every input of a group but the flop's clock, the flop's data and reset
# among them, is held low by one of the group's three tie cells, eight
# pins at most on each (spare_NN_tie_a .. _c, in the order of the roles),
# and every output stays open. The flop's clock comes from the nearest
# ungated leaf of the clk tree that has room under the fanout limit, as
# the time-out's own flops do: a register clocked in no mode would be an
# unconstrained one, and a metal-only change that takes the flop then
# needs no clock wire from the tree.
proc spare_is_buffer {inst} {
  return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}
set spare_leaves {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  set driver NULL
  set sinks 0
  set onward 0
  set macro 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$iterm isInputSignal]} {
      incr sinks
      if {[spare_is_buffer $inst]} {
        incr onward
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        incr macro
      }
    }
  }
  if {$driver ne "NULL" && !$onward && !$macro && [spare_is_buffer $driver]} {
    lappend spare_leaves [list $net $driver $sinks]
  }
}
utl::info FLW 147 "[llength $spare_leaves] ungated clk leaves"

proc spare_leaf {x y} {
  upvar #0 spare_leaves leaves
  set best -1
  set best_distance 0
  set index 0
  foreach leaf $leaves {
    lassign $leaf net driver sinks
    if {$sinks < 8} {
      set box [$driver getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    utl::error FLW 148 "no clk leaf with room for a spare flop"
  }
  lset leaves $best 2 [expr {[lindex $leaves $best 2] + 1}]
  upvar #0 spare_clock_nets clock_nets
  lappend clock_nets [lindex $leaves $best 0]
  return [lindex $leaves $best 0]
}

set spare_clock_nets {}
set spare_cells {}
set spare_targets [dict create]
set index 0
foreach point $spare_points {
  incr index
  lassign $point x y
  set group [format spare_%02d $index]
  set ties {}
  foreach role $spare_ties {
    set net [odb::dbNet_create $block ${group}_tie_[string index $role end]]
    $net setSigType SIGNAL
    lappend ties $net
  }
  set tied 0
  set cursor [dict create]
  foreach line [dict keys $spare_line_width] {
    set left [expr {$x - [dict get $spare_line_width $line] / 2}]
    dict set cursor $line [expr {$left - ($left - $spare_core_x) % $spare_site}]
  }
  foreach {role name line} $spare_roles {
    set master [[ord::get_db] findMaster $name]
    set inst [odb::dbInst_create $block $master ${group}_$role]
    set row_y [expr {$y + $line * $spare_row_height}]
    $inst setOrient [dict get $spare_orients $row_y]
    $inst setLocation [dict get $cursor $line] $row_y
    $inst setPlacementStatus PLACED
    dict set spare_targets [$inst getName] [list [dict get $cursor $line] $row_y]
    dict incr cursor $line [$master getWidth]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {([$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK") && [$mterm getIoType] eq "INPUT"} {
        $iterm connect [spare_leaf $x $y]
      } elseif {[$mterm getIoType] eq "INPUT"} {
        if {$tied >= 8 * [llength $spare_ties]} {
          utl::error FLW 149 "$group has more pins to tie than its ties take at 8 each"
        }
        $iterm connect [lindex $ties [expr {$tied / 8}]]
        incr tied
      } elseif {$role in $spare_ties} {
        $iterm connect [lindex $ties [lsearch $spare_ties $role]]
      }
    }
    lappend spare_cells $inst
  }
}
global_connect

# Kept in the database for scripts/check_spares.tcl
odb::dbIntProperty_create $block spare_groups $spare_groups
odb::dbDoubleProperty_create $block spare_pitch_x $spare_pitch_x
odb::dbDoubleProperty_create $block spare_pitch_y $spare_pitch_y

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Every other cell is locked, so the legalizer moves only the spares, into
# the free sites nearest their cluster
detailed_placement
check_placement -verbose

set spare_shift 0
foreach inst $spare_cells {
  lassign [dict get $spare_targets [$inst getName]] x y
  lassign [$inst getLocation] x1 y1
  set spare_shift [expr {max($spare_shift, abs($x1 - $x) + abs($y1 - $y))}]
  $inst setPlacementStatus LOCKED
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set spare_used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set spare_used [expr {$spare_used + double([$master getWidth]) * [$master getHeight] / $spare_dbu / $spare_dbu}]
  }
}
utl::info FLW 146 [format "%d spare groups, %d cells, pitch %.1f x %.1f um, %.1f um2 of spares,\
  legalized within %.2f um, utilization %.2f%%" $spare_groups [llength $spare_cells] $spare_pitch_x $spare_pitch_y \
  [expr {$spare_groups * $spare_area}] [expr {$spare_shift / double($spare_dbu)}] \
  [expr {100.0 * $spare_used / $spare_core_area}]]
