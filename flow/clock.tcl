# ----------------------------------------------------------------------------
# clock.tcl    Clock trees, timing and hold repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
read_stage place
set out_dir $build_dir/cts
file mkdir $out_dir
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked apart
# from their registers. Their clock pins leave the net here and join the
# register tree after it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_names} {
    set pin [$inst findITerm A_CLK]
    lappend macro_clocks [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# ----------------------------------------------------------------------------
# Gated clocks
# ----------------------------------------------------------------------------

# Groups hold at most eight loads, and with a span given, lie within it
proc split_by_position {iterms {span_um 0}} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $iterms]
  set span [expr {$span_um * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {$count == 1 || ($count <= 8 && ($span_um == 0 || max($span_x, $span_y) <= $span))} {
    return [list $iterms]
  }
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
      expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}}} $axis] $iterms]
  if {$count <= 8} {
    set half [expr {($count + 1) / 2}]
  } else {
    set half [expr {(int(ceil($count / 8.0)) / 2) * 8}]
  }
  return [concat [split_by_position [lrange $sorted 0 [expr {$half - 1}]] $span_um] \
                 [split_by_position [lrange $sorted $half end] $span_um]]
}

# The kit has the clock gate only at drive 1, and a gated net of a whole
# bank would need a tree of its own below it, whose latency the gate's
# enable path then loses. The gate is cloned instead, one copy for each
# group of registers, placed among them; the copies are the sinks of the
# register tree. A drive-1 gate gave 0.57 ns of slew at the registers'
# clock pins at the typical corner, so each copy drives one buffer beside
# it, and the buffer its registers. A copy's registers lie within 150 um:
# a group spread over 540 um left 0.17 ns of slew at the typical corner
# behind its buffer, and one over 250 um 0.134 ns. A 60 um bound, as the
# tree builder's own clusters have, doubled the copies to 1,497 and put
# the core at 52.3%.
set gate_master   [[ord::get_db] findMaster $clock_gate]
set gate_buffer   [[ord::get_db] findMaster sg13g2_buf_4]
set clones 0
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set copy 0
  foreach group [split_by_position $sinks 150] {
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] ix iy
      incr x $ix
      incr y $iy
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {$copy == 0} {
      set clone $gate
      set net $gated
    } else {
      set clone [odb::dbInst_create $block $gate_master "[$gate getName]_$copy"]
      foreach pin {CLK GATE SCE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_$copy"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      incr clones
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED

    # Buffer below the copy
    set leaf [odb::dbNet_create $block "[$net getName]_leaf"]
    $leaf setSigType CLOCK
    set buffer [odb::dbInst_create $block $gate_buffer "[$clone getName]_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $leaf
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr copy
  }
}
global_connect
detailed_placement
utl::info FLW 22 "$clones clock gate copies added, each gate with one buffer below it"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set tree_buffers {}
foreach cell $clock_buffers {
  if {[string match sg13g2_buf_* $cell]} {
    lappend tree_buffers $cell
  }
}

# Leaves drive at most eight sinks, the Liberty's fanout limit. The builder
# puts the gate copies on a tree of their own beside the registers' and
# balances the two; its copies are grouped like registers, since by default
# it groups four across the whole core. Only the port nets are named, so
# that the gated nets, each of at most eight registers, get no tree.
repair_clock_inverters
clock_tree_synthesis -buf_list $tree_buffers -root_buf sg13g2_buf_16 \
  -clk_nets {clk pclk} \
  -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 200 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 60 \
  -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# ----------------------------------------------------------------------------
# Wide tree nets
# ----------------------------------------------------------------------------

# Where the sinks of a tree lie close together, the builder leaves out the
# upper levels and its root drives every leaf buffer (16 on pclk). Such a
# net gets one more level: a buffer of the driver's kind for each group of
# at most eight loads, placed among them. A net that clocks registers over
# more than 150 um gets the same, in groups within 150 um: with the gated
# registers off the tree, one level-6 net clocked a register 335 um from
# its other loads at 158 ps of slew at the typical corner.
proc register_span {loads} {
  set xs {}
  set ys {}
  set registers 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {!$registers} {
    return 0
  }
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])
                / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set wide 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set span_um 0
  if {[llength $loads] <= 8 && [register_span $loads] > 150} {
    set span_um 150
  }
  if {$driver eq "" || ([llength $loads] <= 8 && $span_um == 0)} {
    continue
  }
  set copy 0
  foreach group [split_by_position $loads $span_um] {
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] ix iy
      incr x $ix
      incr y $iy
    }
    set name "[$net getName]_split$copy"
    set buffer [odb::dbInst_create $block [$driver getMaster] "${name}_buffer"]
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr copy
  }
  utl::info FLW 23 "[$net getName] drove [llength $loads] loads, now $copy branch buffers"
  incr wide
}
if {$wide} {
  global_connect
  detailed_placement
}

# ----------------------------------------------------------------------------
# Macros on the register tree
# ----------------------------------------------------------------------------

# Each macro is clocked three tree buffers ahead of the leaf that clocks
# most of its capture registers. One level ahead left the macro 0.12 ns
# behind registers on other branches at the fast corner, since the derates
# act on the whole tree; the inputs' hold then missed by 0.064 ns. The read
# path gains the delay of the levels skipped, and the inputs' setup (1.68 ns
# on the address at the slow corner) gives it up. A net that already drives
# eight loads is passed for the one above it.
proc tree_driver {net tree_buffers} {
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$driver getMaster] getName] in $tree_buffers} {
      return $driver
    }
  }
  return ""
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set macro_levels 3
foreach entry $macro_clocks {
  lassign $entry inst root
  set leaves [dict create]
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set clock_pin [[$load getInst] findITerm CLK]
      if {[[$load getMTerm] getName] eq "D" && $clock_pin ne "NULL"} {
        dict incr leaves [$clock_pin getNet]
      }
    }
  }

  set tap $root
  set levels 0
  if {![dict size $leaves]} {
    utl::warn FLW 21 "[$inst getName] has no capture register on its outputs"
  } else {
    set tap [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
    while {$levels < $macro_levels || [net_loads $tap] >= 8} {
      set driver [tree_driver $tap $tree_buffers]
      if {$driver eq ""} {
        break
      }
      set tap [[$driver findITerm A] getNet]
      incr levels
    }
  }
  [$inst findITerm A_CLK] connect $tap
  utl::info FLW 20 "[$inst getName] clocked from [$tap getName], $levels levels ahead of its capture registers"
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the built tree's mean arrival. Setup read 0.5 ns
# worse on global routes than here, hence the wide margin.
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement

repair_design
repair_timing -setup -verbose -setup_margin 0.2
repair_timing -hold -verbose -hold_margin 0.03

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 200 \
  -format end > $out_dir/setup_endpoints.rpt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 \
  -fields {fanout cap slew} > $out_dir/setup_paths.rpt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 20 \
  -fields {fanout cap slew} > $out_dir/hold_paths.rpt

write_stage cts
