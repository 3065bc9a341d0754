# ----------------------------------------------------------------------------
# margin.tcl    Setup margin on parasitics with the block's fill
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

set start_dir $build_dir/hold
set out_dir   $build_dir/margin
set fill_dir  $out_dir/fill
file mkdir $fill_dir

set step $::env(MARGIN_STEP)

proc pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $shapes
}

# Slow-corner setup with both fills, and fast-corner hold in the search
# session, over the 0.020 ns goal for the extraction of the rerouted nets.
# Sizing aims 0.02 ns over the target, which the rerouted nets and the
# final fill took back on the release 1.0 database (+0.101 ns in the
# search, +0.093 ns on the final database with its own fill).
set setup_target 0.10
set setup_margin 0.12
set hold_floor   0.030

# A drive-1 cell on a long net near the worst path is what the fill and
# the rerouting of nearby nets break first, so one stays only below this
# load, outside this window, where its family has no drive 2 or where no
# room is found for a larger one, and the log lists the last. Buffers and
# the logic families below are raised. In release 2.0's first build an
# a21oi_1 on 56 fF stayed at +0.137 ns in the search; the router then
# lengthened its net by a quarter while it routed the resized cells' nets
# beside it, and with the fill the endpoint read -0.005 ns.
set weak_pattern {^sg13g2_(buf|inv|nand|nor|and|or|xor|xnor|a2|a21|a22|o2|o21|o22|mux)[a-z0-9]*_1$}
set weak_load    0.050
set weak_window  0.1

# ----------------------------------------------------------------------------
# Fill: both fills drawn into a copy of the hold database
# ----------------------------------------------------------------------------

# The copy is filled as the final stage fills the released database: the
# flow's metal fill in the database, then the GDS fill of flow/fill.py,
# which the stage's next steps add and extract. The sizing below puts
# larger cells into the filler cells beside them, moving a few cells by
# at most 10 um, and routes again only the nets on pins that moved or
# changed shape, a hundred or so of 70,000, each along much the same path.
# Fill keeps a fixed space to signal metal and takes the room left between
# wires, so the capacitance that it adds to a net follows the net's length
# and neighbours, which the sizing leaves almost as they are. The fill
# drawn here before the sizing therefore stands for the one that the final
# stage draws after it.
if {$step eq "fill"} {
  read_db $start_dir/$design.odb
  if {[llength [[ord::get_db_block] getFills]] > 0} {
    utl::error FLW 104 "the hold database already holds metal fill"
  }
  density_fill -rules [write_fill_rules $fill_dir/fill.json]
  write_db $fill_dir/$design.odb
  write_def $fill_dir/$design.def
  write_layout_gds $fill_dir/$design.def $fill_dir/$design.unfilled.gds
  exit
}

# ----------------------------------------------------------------------------
# Search: sizing through the timer, written as a change list
# ----------------------------------------------------------------------------

if {$step eq "search"} {
  set spef_of [dict create \
    slow $fill_dir/$signoff_corner(slow).spef \
    fast $start_dir/$design.hold.fast.spef]
  set searched slow

  # Setup is searched at the slow corner with both fills, and hold is
  # watched at the fast corner on the hold stage's own extraction, in
  # sign-off's functional mode
  set ::test_controls_free 0
  set_thread_count $threads
  define_corners slow fast
  foreach corner [dict keys $spef_of] {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $start_dir/$design.odb
  dict for {corner file} $spef_of {
    read_spef -corner $corner $file
  }
  set ::clock_tree_built 1
  read_sdc $start_dir/$design.sdc
  set_operating_conditions -analysis_type on_chip_variation
  dict for {corner file} $spef_of {
    read_spef -corner $corner $file
  }
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells

  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  proc worst_slack {side corner} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
    set slack [get_property $path slack]
    utl::info FLW 89 [format "worst %s slack at %s %+.4f ns" $side $corner $slack]
    return $slack
  }
  set before [dict create]
  foreach corner $searched {
    dict set before $corner [worst_slack max $corner]
  }
  dict set before fast [worst_slack min fast]

  # A larger size is kept only where filler cells make room for it, and
  # otherwise the cell goes back to its size and the search runs again
  # without it. The cell grows to the right, or slides left by up to its
  # growth, so that its new outline covers the old one. A logic cell that
  # does not fit so moves to the nearest room in its own row or the next
  # within 10 um. Where neither fits, the logic cells in the way
  # move aside so. Clock gates only grow to the right, so that no gated tree
  # moves. A register may slide by its growth of a site or two, and its
  # leaf clock net is then routed again with its other nets. A register
  # flipped left to right is left alone, because its pins would move with
  # the width.
  set rows [dict create]
  set free [dict create]
  set fills {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] in $fill_cells} {
      lappend fills [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
    } else {
      dict set rows [$box yMin] [$inst getName] [list [$box xMin] [$box xMax]]
    }
  }
  dict for {y spans} $free {
    dict set free $y [lsort -integer -index 0 $spans]
  }
  proc room {inst y x0 x1} {
    global rows
    dict for {name span} [dict get $rows $y] {
      lassign $span other0 other1
      if {$name ne [$inst getName] && $other0 < $x1 && $other1 > $x0} {
        return 0
      }
    }
    return 1
  }

  # The new outline must lie on the cell's own start outline and on filler
  # cells, which hold exactly the free sites of the row
  proc covered {inst y x0 x1} {
    global free start_spans start_places
    set spans {}
    if {[lindex [dict get $start_places [$inst getName]] 1] == $y} {
      set spans [list [dict get $start_spans [$inst getName]]]
    }
    if {[dict exists $free $y]} {
      set spans [lsort -integer -index 0 [concat $spans [dict get $free $y]]]
    }
    set reach $x0
    foreach span $spans {
      lassign $span span0 span1
      if {$span0 > $reach} {
        break
      }
      if {$span1 > $reach} {
        set reach $span1
      }
      if {$reach >= $x1} {
        return 1
      }
    }
    return [expr {$reach >= $x1}]
  }

  proc fits {inst y x0 width} {
    set x1 [expr {$x0 + $width}]
    return [expr {[covered $inst $y $x0 $x1] && [room $inst $y $x0 $x1]}]
  }

  # Row orientations, for a logic cell that moves to the row above or below
  set row_orient [dict create]
  foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  proc forget {inst} {
    global rows
    dict for {row_y cells} $rows {
      if {[dict exists $cells [$inst getName]]} {
        dict unset rows $row_y [$inst getName]
      }
    }
  }

  proc place_in_fill {inst start_master {aside 1}} {
    global rows start_places start_orients move_reach row_orient row_height
    lassign [dict get $start_places [$inst getName]] x y
    set width [[$inst getMaster] getWidth]
    set growth [expr {$width - [$start_master getWidth]}]
    set register [regexp {^sg13g2_(sdf|df|dl|slgcp|lgcp)} [$start_master getName]]
    set gate [regexp {^sg13g2_(slgcp|lgcp)} [$start_master getName]]
    set slide [expr {$gate ? 0 : $growth}]
    set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    set places {}
    for {set shift 0} {$shift <= $slide} {incr shift $site} {
      lappend places $y [expr {$x - $shift}]
    }
    if {!$register} {
      for {set step $site} {$step <= $move_reach} {incr step $site} {
        lappend places $y [expr {$x - $slide - $step}] $y [expr {$x + $step}]
      }
      foreach other [list [expr {$y - $row_height}] [expr {$y + $row_height}]] {
        if {![dict exists $row_orient $other]} {
          continue
        }
        for {set step 0} {$step <= $move_reach} {incr step $site} {
          lappend places $other [expr {$x - $step}] $other [expr {$x + $step}]
        }
      }
    }
    foreach {y0 x0} $places {
      if {[fits $inst $y0 $x0 $width]} {
        forget $inst
        $inst setOrient [expr {$y0 == $y ? [dict get $start_orients [$inst getName]] : [dict get $row_orient $y0]}]
        $inst setLocation $x0 $y0
        dict set rows $y0 [$inst getName] [list $x0 [expr {$x0 + $width}]]
        return 1
      }
    }
    for {set shift 0} {$aside && !$gate && $shift <= $slide} {incr shift $site} {
      set x0 [expr {$x - $shift}]
      if {[make_room $inst $y $x0 [expr {$x0 + $width}]]} {
        forget $inst
        $inst setLocation $x0 $y
        dict set rows $y [$inst getName] [list $x0 [expr {$x0 + $width}]]
        return 1
      }
    }
    return 0
  }

  # Logic cells in the way of a cell's growth move aside, each to the
  # nearest room as a resized logic cell would, and their sites join the
  # row's free room
  proc make_room {inst y x0 x1} {
    global rows kept masters free shifted
    set block [ord::get_db_block]
    set blockers {}
    dict for {name span} [dict get $rows $y] {
      lassign $span other0 other1
      if {$name eq [$inst getName] || $other0 >= $x1 || $other1 <= $x0} {
        continue
      }
      set other [$block findInst $name]
      set master [[$other getMaster] getName]
      if {[dict exists $kept $name] || [$other getPlacementStatus] ne "PLACED"
          || ![regexp {^sg13g2_(buf|inv|nand|nor|and|or|xor|xnor|a2|a21|a22|o2|o21|o22|mux)} $master]} {
        return 0
      }
      lappend blockers $other $span
    }
    if {$blockers eq {}} {
      return 0
    }
    set before $rows
    set free_before $free
    foreach {other span} $blockers {
      dict set free $y [lsort -integer -index 0 [concat [dict get $free $y] [list $span]]]
    }
    if {![covered $inst $y $x0 $x1]} {
      set free $free_before
      return 0
    }
    dict set rows $y [$inst getName] [list $x0 $x1]
    set moved {}
    foreach {other span} $blockers {
      set place [list [$other getLocation] [$other getOrient]]
      if {![place_in_fill $other [[ord::get_db] findMaster [dict get $masters [$other getName]]] 0]} {
        foreach {undo location orient} $moved {
          $undo setOrient $orient
          $undo setLocation {*}$location
        }
        lassign $place location orient
        $other setOrient $orient
        $other setLocation {*}$location
        set rows $before
        set free $free_before
        return 0
      }
      lappend moved $other {*}$place
    }
    foreach {other location orient} $moved {
      dict set shifted [$other getName] 1
      utl::info FLW 103 "[$other getName] moved aside for [$inst getName]"
    }
    return 1
  }
  set kept [dict create]
  set shifted [dict create]
  proc keep_size {inst} {
    global kept
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1} {
      utl::error FLW 93 "no timing cell for [$inst getName]"
    }
    set_dont_touch $cell
    dict set kept [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {[$inst getOrient] ni {R0 MX} && [$inst getPlacementStatus] eq "PLACED"
        && [regexp {^sg13g2_(sdf|df|dl|slgcp|lgcp)} [[$inst getMaster] getName]]} {
      keep_size $inst
    }
  }

  # Drivers of SRAM inputs within 0.1 ns of their hold limit keep their
  # size. A larger driver sharpens the pin's slew, which raises the macro's
  # hold time, and the net is then routed again: in the first release
  # build a buffer that the hold stage had made smaller for A_DIN[4] was
  # raised here at +0.038 ns and read +0.004 ns once routed again.
  set sram_drivers 0
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 2000 \
                  -endpoint_path_count 1 -slack_max 0.1] {
    set pin [get_property $path endpoint]
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_names} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $driver]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst ne "NULL" && ![dict exists $kept [$inst getName]]} {
      keep_size $inst
      incr sram_drivers
    }
  }
  utl::info FLW 111 "$sram_drivers drivers of SRAM inputs near their hold limit keep their size"

  # The resizer's master swaps call the global router back on each net
  global_route -start_incremental
  set start_places [dict create]
  set start_spans [dict create]
  set start_orients [dict create]
  foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
    dict set start_orients [$inst getName] [$inst getOrient]
    set box [$inst getBBox]
    dict set start_spans [$inst getName] [list [$box xMin] [$box xMax]]
  }
  set move_reach [expr {10 * [$block getDbUnitsPerMicron]}]
  # Drive-1 cells on long nets near the worst path, by the pins' slack
  proc weak_drivers {} {
    global weak_pattern weak_load weak_window out_dir
    set worst [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
    set found {}
    foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_*_1"] {
      if {![regexp $weak_pattern [get_property $cell ref_name]]} {
        continue
      }
      set output [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength $output] != 1} {
        continue
      }
      set slack [get_property $output slack_max]
      if {$slack eq "INF" || $slack > $worst + $weak_window} {
        continue
      }
      set net [get_nets -of_objects $output]
      report_net -corner slow -digits 6 [get_full_name $net] > $out_dir/net.rpt
      set channel [open $out_dir/net.rpt]
      set text [read $channel]
      close $channel
      if {![regexp {Total capacitance:\s+(?:[-0-9.e]+-)?([-0-9.e]+)} $text -> load]} {
        utl::error FLW 105 "no capacitance for [get_full_name $net]: $text"
      }
      if {$load > $weak_load} {
        lappend found [get_full_name $cell] $load
      }
    }
    return $found
  }

  # Drive 2 of a cell's family, unless the family has none or it is not to
  # be used
  proc drive_two {inst} {
    global dont_use_cells
    if {![regexp {^(sg13g2_.*)_1$} [[$inst getMaster] getName] -> family]} {
      return NULL
    }
    set master [[ord::get_db] findMaster ${family}_2]
    if {$master eq "NULL" || "${family}_2" in $dont_use_cells} {
      return NULL
    }
    return $master
  }

  # The next drive strength of a cell's family that may be used
  proc drive_up {inst} {
    global dont_use_cells
    if {![regexp {^(sg13g2_.*)_(\d+)$} [[$inst getMaster] getName] -> family size]} {
      return NULL
    }
    foreach other {2 4 8 16} {
      if {$other <= $size} {
        continue
      }
      set master [[ord::get_db] findMaster ${family}_$other]
      if {$master ne "NULL" && "${family}_$other" ni $dont_use_cells} {
        return $master
      }
    }
    return NULL
  }

  # Drivers of the pins that miss a slew or load limit at a loaded corner,
  # with the fill in the extraction
  proc limit_drivers {} {
    global out_dir
    set block [ord::get_db_block]
    set found [dict create]
    foreach name [electrical_misses $out_dir/electrical_search.rpt 0.0] {
      set pin [get_pins $name]
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        utl::warn FLW 112 "$name misses a limit and has no single driver"
        continue
      }
      set cell [get_full_name [get_cells -of_objects $driver]]
      set inst [$block findInst $cell]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 113 "no instance for $cell"
      }
      dict set found [$inst getName] $inst
    }
    return [dict values $found]
  }

  # Resized cells on the fast-corner hold paths under the floor
  proc hold_losers {} {
    global hold_floor masters
    set block [ord::get_db_block]
    set found [dict create]
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $hold_floor] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
          continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst ne "NULL" && [dict exists $masters [$inst getName]]
            && [[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
          dict set found [$inst getName] $inst
        }
      }
    }
    return [dict values $found]
  }

  # A cell moved aside for a register keeps its new place
  proc restore {inst why} {
    global masters start_places start_orients rows shifted
    set start_master [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
    lassign [dict get $start_places [$inst getName]] x y
    utl::info FLW 92 "[$inst getName] back to [$start_master getName] for $why"
    forget $inst
    $inst swapMaster $start_master
    if {[dict exists $shifted [$inst getName]]} {
      lassign [$inst getLocation] x y
    } else {
      $inst setOrient [dict get $start_orients [$inst getName]]
      $inst setLocation $x $y
    }
    dict set rows $y [$inst getName] [list $x [expr {$x + [$start_master getWidth]}]]
    keep_size $inst
  }

  # Each round sizes, raises the weak buffers, puts back the cells that cost
  # hold, and keeps a new size only where it fits. A cell put back is kept
  # at its size from then on, and the next round sizes without it.
  for {set round 1} {$round <= 8} {incr round} {
    repair_timing -setup -setup_margin $setup_margin -sequence sizeup \
      -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
      -skip_vt_swap -skip_crit_vt_swap

    set raised 0
    foreach {name load} [weak_drivers] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {![dict exists $kept [$inst getName]] && [drive_two $inst] ne "NULL"} {
        $inst swapMaster [drive_two $inst]
        incr raised
      }
    }

    # A slew or load miss at an SRAM input (0.595 ns of slew at the slow
    # corner) is left by the earlier stages where a rerouted net grew; its
    # driver goes one size up, unless its size is kept for hold
    foreach inst [limit_drivers] {
      set master [drive_up $inst]
      if {![dict exists $kept [$inst getName]] && $master ne "NULL"} {
        utl::info FLW 114 "[$inst getName] up to [$master getName] for a slew or load limit"
        $inst swapMaster $master
        incr raised
      }
    }

    set blocked 0
    set losers [hold_losers]
    foreach inst $losers {
      restore $inst hold
      incr blocked
    }
    set resized {}
    foreach inst [$block getInsts] {
      set start_master [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
      if {$start_master eq [$inst getMaster]} {
        continue
      }
      if {[place_in_fill $inst $start_master]} {
        lappend resized $inst
      } else {
        restore $inst room
        incr blocked
      }
    }

    # Cells moved aside at their own size, counted once the loop is over,
    # since a cell can be moved after its turn in it
    foreach name [dict keys $shifted] {
      set inst [$block findInst $name]
      if {[[$inst getMaster] getName] eq [dict get $masters $name]} {
        lappend resized $inst
      }
    }
    utl::info FLW 90 "round $round: [llength $resized] cells resized, $raised weak buffers raised,\
      [llength $losers] back to their size for hold, [expr {$blocked - [llength $losers]}] for want of room"
    set after [dict create]
    foreach corner $searched {
      dict set after $corner [worst_slack max $corner]
    }
    dict set after fast [worst_slack min fast]
    if {$blocked == 0 && $raised == 0} {
      break
    }
  }

  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 4 > $out_dir/search_setup.slow.rpt

  # Fill cells under the new outlines
  set taken [dict create]
  foreach inst $resized {
    set box [$inst getBBox]
    foreach fill $fills {
      lassign $fill name x0 y0 x1 y1
      if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
        dict set taken $name 1
      }
    }
  }

  # Every net of a cell that moved or is flipped left to right, and of a
  # cell kept in place the nets on pins whose shapes differ between the two
  # sizes, are routed again
  set rerouted [dict create]
  set moved 0
  foreach inst $resized {
    set old_master [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
    set same_place [expr {[$inst getLocation] eq [dict get $start_places [$inst getName]]
                          && [$inst getOrient] eq [dict get $start_orients [$inst getName]]
                          && [$inst getOrient] in {R0 MX}}]
    if {!$same_place} {
      incr moved
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set mterm [$iterm getMTerm]
      if {!$same_place || [pin_shapes $mterm] ne [pin_shapes [$old_master findMTerm [$mterm getName]]]} {
        dict set rerouted [$net getName] 1
      }
    }
  }
  utl::info FLW 91 "$moved cells moved into fill, [dict size $taken] fill cells taken, [dict size $rerouted] nets to route again"

  set channel [open $out_dir/changes.txt w]
  puts $channel "# Written by flow/margin.tcl (MARGIN_STEP=search) for its apply step"
  puts $channel "# Setup margin $setup_margin ns. Worst slack in the search session, before and after:"
  dict for {corner file} $spef_of {
    set side [expr {$corner eq "fast" ? "hold" : "setup"}]
    puts $channel [format "#   %-5s %s on %s  %+.4f -> %+.4f ns" $side $corner \
      $file [dict get $before $corner] [dict get $after $corner]]
  }
  puts $channel "# resize INSTANCE FROM TO X Y ORIENT (database units), remove FILL, route NET"
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $resized] {
    lassign [$inst getLocation] x y
    puts $channel [format "resize %s %s %s %d %d %s" [$inst getName] [dict get $masters [$inst getName]] \
      [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  foreach name [lsort [dict keys $taken]] {
    puts $channel "remove $name"
  }
  foreach name [lsort [dict keys $rerouted]] {
    puts $channel "route $name"
  }
  close $channel

  # Goals in the search session, after the list is written for the record
  set weak_left [weak_drivers]
  foreach {name load} $weak_left {
    utl::warn FLW 106 [format "%s drives %.1f fF within %.2f ns of the worst" $name [expr {$load * 1000}] $weak_window]
  }
  if {[dict get $after slow] < $setup_target} {
    utl::warn FLW 107 [format "slow setup with the fill %+.4f ns, under the %.3f ns target" [dict get $after slow] $setup_target]
  }
  utl::info FLW 109 "[expr {[llength $weak_left] / 2}] weak drivers left: no drive 2, size kept or no room"
  set limits_left [electrical_misses $out_dir/electrical_search.rpt 0.0]
  if {$limits_left ne {}} {
    utl::warn FLW 115 "[llength $limits_left] pins still miss a slew or load limit: [join $limits_left {, }]"
  }

  # Hold below the floor fails the stage only where the sizing lowered it
  set hold_lost [expr {[dict get $after fast] < $hold_floor
                       && [dict get $after fast] < [dict get $before fast] - 0.0005}]
  if {$hold_lost} {
    utl::error FLW 108 [format "fast hold %+.4f ns against %.3f ns" [dict get $after fast] $hold_floor]
  }

  exit
}

# ----------------------------------------------------------------------------
# Report: extraction and the worst endpoints of one database at one corner
# ----------------------------------------------------------------------------

# Port budgets count from the register nearest the mean clock arrival of
# the corner that is loaded, so each corner is timed in a session of its own
proc report_ends {corner tag} {
  global out_dir
  foreach {side check} {min hold max setup} {
    set file $out_dir/${check}_$tag.$corner.rpt
    report_checks -path_delay $side -corner $corner -group_path_count 10 \
      -endpoint_path_count 1 -digits 4 -format end > $file
    report_worst_slack -$side -digits 4 >> $file
    report_tns -digits 4 >> $file
  }
}

if {$step eq "report"} {
  set corner $::env(MARGIN_CORNER)
  set tag    margin
  set odb    $out_dir/$design.odb
  set spef   $out_dir/$design.$tag.$corner.spef

  set_thread_count $threads
  define_corners $corner
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
  read_db $odb
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $cap_factor($corner) -gndc_factor $cap_factor($corner)
  write_spef $spef

  # Case analysis on test_mode and scan_en, as in sign-off's func mode
  set ::test_controls_free 0
  read_spef -corner $corner $spef
  set ::clock_tree_built 1
  read_sdc $start_dir/$design.sdc
  set_operating_conditions -analysis_type on_chip_variation
  read_spef -corner $corner $spef
  report_ends $corner $tag
  exit
}

# ----------------------------------------------------------------------------
# Apply: the search's change list on the hold database
# ----------------------------------------------------------------------------

if {$step ne "apply"} {
  utl::error FLW 94 "MARGIN_STEP '$step' is none of fill, search, apply and report"
}

read_libraries
read_db $start_dir/$design.odb
set ::clock_tree_built 1
read_constraints $start_dir/$design.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

set resizes {}
set removals {}
set routes {}
# A planted list stands in for the search's in scripts/test_setup_changes.sh
set changes_file $out_dir/changes.txt
if {[info exists ::env(MARGIN_CHANGES)]} {
  set changes_file $::env(MARGIN_CHANGES)
}
set channel [open $changes_file]
foreach line [split [read $channel] \n] {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    ""       -
    "#"      {}
    resize   { lappend resizes [lrange $fields 1 end] }
    remove   { lappend removals [lindex $fields 1] }
    route    { lappend routes [lindex $fields 1] }
    default  { utl::error FLW 95 "unknown line in the change list: $line" }
  }
}
close $channel
utl::info FLW 96 "[llength $resizes] cells to resize, [llength $removals] fill cells to take, [llength $routes] nets to route again"

global_route -start_incremental

foreach name $removals {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ni $fill_cells} {
    utl::error FLW 97 "$name is not a fill cell of the start database"
  }
  odb::dbInst_destroy $inst
}

# Nets of a moved cell, and of a cell kept in place the nets on pins whose
# shapes differ, must be exactly the listed ones
set touched [dict create]
foreach entry $resizes {
  lassign $entry name from to x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    utl::error FLW 98 "$name is not a $from in the start database"
  }
  set same_place [expr {[$inst getLocation] eq [list $x $y] && [$inst getOrient] eq $orient
                        && $orient in {R0 MX}}]
  set old_master [$inst getMaster]
  if {$to ne $from} {
    $inst swapMaster [[ord::get_db] findMaster $to]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm [$iterm getMTerm]
    if {!$same_place || [pin_shapes $mterm] ne [pin_shapes [$old_master findMTerm [$mterm getName]]]} {
      dict set touched [$net getName] 1
    }
  }
}
if {[lsort [dict keys $touched]] ne [lsort $routes]} {
  utl::error FLW 99 "the nets to route again differ from the change list's"
}
check_placement -verbose

foreach name $routes {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
filler_placement $fill_cells
global_connect
global_route -end_incremental

detailed_route -output_drc $out_dir/drc.rpt -verbose 1 -droute_end_iter 20
set channel [open $out_dir/drc.rpt]
set faults [regexp -all {violation type:} [read $channel]]
close $channel
if {$faults > 0} {
  utl::info FLW 101 "$faults routing faults after 20 passes, routed again"
  detailed_route -output_drc $out_dir/drc.rpt -verbose 1
}
# A rerouted net can break an antenna rule again (Metal3 at 220.9 against
# 200 on one), so diodes are added in up to three rounds, as the route
# stage does
set round 0
while {[check_antennas] && $round < 3} {
  remove_fillers
  repair_antennas -ratio_margin 30
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $out_dir/drc.rpt -verbose 1
  incr round
}
utl::info FLW 110 "$round rounds of antenna repair"
check_antennas -report_file $out_dir/antenna.rpt
set channel [open $out_dir/antenna.rpt]
set antenna_text [read $channel]
close $channel
if {[string match *VIOLATED* $antenna_text]} {
  utl::error FLW 102 "antenna misses on the rerouted nets after $round rounds of diodes; see $out_dir/antenna.rpt"
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

report_design_area
write_db $out_dir/$design.odb
file copy -force $start_dir/$design.sdc $out_dir/$design.sdc
