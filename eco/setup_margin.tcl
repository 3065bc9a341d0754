# ----------------------------------------------------------------------------
# setup_margin.tcl    Setup-margin ECO on the release 1.1 database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

set start_dir $build_dir/eco1
set out_dir   $build_dir/eco2
file mkdir $out_dir

set step $::env(ECO_STEP)

# ----------------------------------------------------------------------------
# Search: sizing through the timer, written as a change list
# ----------------------------------------------------------------------------

if {$step eq "search"} {
  set search_dir  $::env(SEARCH_DIR)
  set slow_spefs  $::env(SEARCH_SLOW_SPEFS)
  set fast_spef   $::env(SEARCH_FAST_SPEF)
  set margin      $::env(SEARCH_MARGIN)
  file mkdir $search_dir

  # Setup is searched at the slow corner on each set of parasitics given,
  # every one a corner of its own, and hold is watched at the fast corner
  set searched {}
  set spef_of [dict create]
  foreach file $slow_spefs {
    set corner slow[expr {[llength $searched] + 1}]
    lappend searched $corner
    dict set spef_of $corner $file
    set corner_libs($corner) $corner_libs(slow)
  }
  dict set spef_of fast $fast_spef

  set ::test_controls_free 0
  set_thread_count $threads
  define_corners {*}$searched fast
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

  # A larger size is kept only where the fill beside the cell makes room
  # for it, and otherwise the cell goes back to its size and the search runs
  # again without it. The cell grows to the right, or slides left by up to
  # its growth, so that its new outline covers the old one. Registers and
  # clock gates only grow to the right, so that no clock pin moves, and a
  # cell flipped left to right is left alone, because its pins would move
  # with the width.
  set rows [dict create]
  set fills {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] in $fill_cells} {
      lappend fills [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      dict set rows [$box yMin] [$inst getName] [list [$box xMin] [$box xMax]]
    }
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
  proc place_in_fill {inst start_master} {
    global rows start_places
    lassign [dict get $start_places [$inst getName]] x y
    set width [[$inst getMaster] getWidth]
    set growth [expr {$width - [$start_master getWidth]}]
    set slide [expr {[regexp {^sg13g2_(sdf|df|dl|slgcp|lgcp)} [$start_master getName]] ? 0 : $growth}]
    set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    for {set shift 0} {$shift <= $slide} {incr shift $site} {
      set x0 [expr {$x - $shift}]
      if {[room $inst $y $x0 [expr {$x0 + $width}]]} {
        $inst setLocation $x0 $y
        dict set rows $y [$inst getName] [list $x0 [expr {$x0 + $width}]]
        return 1
      }
    }
    return 0
  }
  proc keep_size {inst} {
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1} {
      utl::error FLW 93 "no timing cell for [$inst getName]"
    }
    set_dont_touch $cell
  }
  foreach inst [$block getInsts] {
    if {[$inst getOrient] ni {R0 MX} && [$inst getPlacementStatus] eq "PLACED"} {
      keep_size $inst
    }
  }

  # The resizer's master swaps call the global router back on each net
  global_route -start_incremental
  set start_places [dict create]
  foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
  }
  for {set round 1} {$round <= 8} {incr round} {
    repair_timing -setup -setup_margin $margin -sequence sizeup \
      -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
      -skip_vt_swap -skip_crit_vt_swap
    set resized {}
    set blocked 0
    foreach inst [$block getInsts] {
      set start_master [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
      if {$start_master eq [$inst getMaster]} {
        continue
      }
      if {[place_in_fill $inst $start_master]} {
        lappend resized $inst
      } else {
        lassign [dict get $start_places [$inst getName]] x y
        $inst swapMaster $start_master
        $inst setLocation $x $y
        dict set rows $y [$inst getName] [list $x [expr {$x + [$start_master getWidth]}]]
        keep_size $inst
        incr blocked
      }
    }
    utl::info FLW 90 "round $round: [llength $resized] cells resized, $blocked back to their size for want of room"
    set after [dict create]
    foreach corner $searched {
      dict set after $corner [worst_slack max $corner]
    }
    dict set after fast [worst_slack min fast]
    if {$blocked == 0} {
      break
    }
  }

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

  # Every net of a cell that slid, and of a cell kept in place the nets on
  # pins whose shapes differ between the two sizes, are routed again
  proc pin_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    return $shapes
  }
  set rerouted [dict create]
  set moved 0
  foreach inst $resized {
    set old_master [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
    set same_place [expr {[$inst getLocation] eq [dict get $start_places [$inst getName]]}]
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
  utl::info FLW 91 "$moved cells slid into fill, [dict size $taken] fill cells taken, [dict size $rerouted] nets to route again"

  set channel [open $search_dir/setup_margin.changes w]
  puts $channel "# Written by eco/setup_margin.tcl (ECO_STEP=search); make applies it with ECO_STEP=apply"
  puts $channel "# Setup margin $margin ns. Worst slack in the search session, before and after:"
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
  set corner $::env(ECO_CORNER)
  set tag    $::env(ECO_DATABASE)
  set odb    [dict get [dict create start $start_dir/$design.odb eco2 $out_dir/$design.odb] $tag]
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
# Apply: the committed change list on the release 1.1 database
# ----------------------------------------------------------------------------

if {$step ne "apply"} {
  utl::error FLW 94 "ECO_STEP '$step' is none of search, report and apply"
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
set channel [open $::env(ECO_CHANGES)]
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

# Metal fill is drawn again after routing
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
global_route -start_incremental

foreach name $removals {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ni $fill_cells} {
    utl::error FLW 97 "$name is not a fill cell of the start database"
  }
  odb::dbInst_destroy $inst
}

proc pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $shapes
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
  set same_place [expr {[$inst getLocation] eq [list $x $y] && [$inst getOrient] eq $orient}]
  set old_master [$inst getMaster]
  $inst swapMaster [[ord::get_db] findMaster $to]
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
check_antennas -report_file $out_dir/antenna.rpt
set channel [open $out_dir/antenna.rpt]
set antenna_text [read $channel]
close $channel
if {[string match *VIOLATED* $antenna_text]} {
  utl::error FLW 102 "antenna misses on the rerouted nets; see $out_dir/antenna.rpt"
}

# ----------------------------------------------------------------------------
# Metal fill, database and GDS
# ----------------------------------------------------------------------------

density_fill -rules $build_dir/final/fill.json
write_db $out_dir/$design.odb
file copy -force $start_dir/$design.sdc $out_dir/$design.sdc
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v

exec klayout -zz -r $flow_dir/gds.py \
  -rd design=$design \
  -rd def_file=$out_dir/$design.def \
  -rd gds_file=$out_dir/$design.unfilled.gds \
  -rd tech_file=$platform_dir/sg13g2.lyt \
  -rd map_file=$platform_dir/sg13g2.map \
  -rd lef_files=[join [concat $tech_lef $cell_lef $macro_lefs] ,] \
  -rd layouts=[join [concat $cell_gds $macro_gds] ,] >@ stdout 2>@ stderr
