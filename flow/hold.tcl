# ----------------------------------------------------------------------------
# hold.tcl    Hold repair to the fast-corner margin
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] diodes.tcl]

# The time-out ECO runs this stage on its own database and folder
set from_stage eco
set to_stage   hold
if {[info exists ::env(HOLD_FROM)]} {
  set from_stage $::env(HOLD_FROM)
  set to_stage   $::env(HOLD_TO)
}
set start_dir $build_dir/$from_stage
set out_dir   $build_dir/$to_stage
file mkdir $out_dir

set step $::env(HOLD_STEP)

# In-session target at the fast corner. New nets are timed without wires,
# which only adds hold, and the margin over the 0.020 ns goal covers the
# extraction of the rerouted nets.
set hold_target  0.040
set setup_floor  0.3
set hold_buffer  sg13g2_buf_1
set slowed_margin 0.20

# ----------------------------------------------------------------------------
# One corner a session
# ----------------------------------------------------------------------------

# Port budgets count from the register nearest the mean clock arrival of
# the corner that is loaded, so each corner is timed in a session of its own
# with the SDC read after the parasitics, and the parasitics read again
# after the SDC's loads.
proc read_corner {corners odb} {
  global corner_libs threads
  set_thread_count $threads
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $odb
}

proc time_corner {corners tag sdc} {
  global platform_dir dont_use_cells out_dir design
  foreach corner $corners {
    read_spef -corner $corner $out_dir/$design.$tag.$corner.spef
  }
  set ::clock_tree_built 1
  read_constraints $sdc
  foreach corner $corners {
    read_spef -corner $corner $out_dir/$design.$tag.$corner.spef
  }
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# The ten worst endpoints of each check, as a table for the run record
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

# ----------------------------------------------------------------------------
# Report: extraction and the worst endpoints of one database at one corner
# ----------------------------------------------------------------------------

if {$step eq "report"} {
  set corner $::env(HOLD_CORNER)
  set tag    $::env(HOLD_DATABASE)
  if {$tag eq "start"} {
    set odb $start_dir/$design.odb
  } else {
    set odb $out_dir/$design.odb
  }
  read_corner $corner $odb
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $cap_factor($corner) -gndc_factor $cap_factor($corner)
  write_spef $out_dir/$design.$tag.$corner.spef
  time_corner $corner $tag $start_dir/$design.sdc
  report_ends $corner $tag
  exit
}
if {$step ne "repair"} {
  utl::error FLW 87 "HOLD_STEP '$step' is neither report nor repair"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold is repaired at the fast corner, and the slow corner is loaded beside
# it for the slew and load limits of the resized drivers. With both loaded
# the port budgets' reference register is chosen over both corners, which
# moved the port hold slacks by under 1 ps against the fast corner alone.
read_corner {fast slow} $start_dir/$design.odb
time_corner {fast slow} start $start_dir/$design.sdc
set block [ord::get_db_block]
set start_diodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $antenna_cell} {
    lappend start_diodes [$inst getName]
  }
}

# Metal fill comes in the final stage
if {[llength [$block getFills]] > 0} {
  utl::error FLW 70 "the start database holds metal fill"
}
global_route -start_incremental

proc inst_of {pin} {
  set block [ord::get_db_block]
  set name [get_full_name [get_cells -of_objects $pin]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# A hold buffer stands where a fill cell of four or eight sites stood, the
# nearest one to the cell that it serves, so that no other cell moves. The
# sites left over from a fill cell of eight are filled again after routing.
set spare_fills {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_fill_4 sg13g2_fill_8}} {
    lappend spare_fills $inst
  }
}

proc take_fill_site {near_inst buffer} {
  global spare_fills removed_fills
  lassign [$near_inst getLocation] x y
  set width [[$buffer getMaster] getWidth]
  set best {}
  set best_distance {}
  foreach fill $spare_fills {
    if {[[$fill getMaster] getWidth] < $width} {
      continue
    }
    lassign [$fill getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $fill
      set best_distance $distance
    }
  }
  set index [lsearch -exact $spare_fills $best]
  set spare_fills [lreplace $spare_fills $index $index]
  lassign [$best getLocation] fx fy
  set orient [$best getOrient]
  lappend removed_fills [$best getName]
  odb::dbInst_destroy $best
  $buffer setOrient $orient
  $buffer setLocation $fx $fy
  $buffer setPlacementStatus PLACED
  return [expr {$best_distance / 1000.0}]
}

# Delay goes in ahead of the SRAM pin's own driver, so that the routed net
# into the macro and the slew at the pin stay as they are. A buffer at the
# pin itself would sharpen the slew and raise the macro's hold time by about
# as much as it adds. A driver with other loads, such as a write-data flop
# that also feeds the scan chain, is made one size smaller instead, which
# slows it and softens the slew at the pin. Other endpoints get the buffer
# at the pin.
proc smaller_master {inst} {
  global dont_use_cells
  if {![regexp {^(sg13g2_.*)_(\d+)$} [[$inst getMaster] getName] -> family size]} {
    return NULL
  }
  foreach other {8 4 2 1} {
    if {$other >= $size} {
      continue
    }
    set master [[ord::get_db] findMaster ${family}_$other]
    if {$master ne "NULL" && "${family}_$other" ni $dont_use_cells} {
      return $master
    }
  }
  return NULL
}

# Wire capacitance of an extracted net at the fast corner, in pF
proc wire_capacitance {net} {
  global out_dir
  report_net -corner fast -digits 6 [get_full_name $net] > $out_dir/net.rpt
  set channel [open $out_dir/net.rpt]
  set text [read $channel]
  close $channel
  # A range of two values is printed where the edges differ
  if {![regexp {Wire capacitance:\s+([0-9.]+)(?:-([0-9.]+))?} $text -> value upper]} {
    utl::error FLW 86 "no wire capacitance for [get_full_name $net]: $text"
  }
  if {$upper ne {}} {
    set value [expr {max($value, $upper)}]
  }
  return $value
}


set removed_fills {}
set added {}
set resized [dict create]
set kept_size {}
set worst_before {}
set last_pass [dict create]
for {set pass 1} {$pass <= 6} {incr pass} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $hold_target] {
    lappend misses [get_property $path endpoint] [get_property $path slack]
  }
  if {$misses eq {}} {
    break
  }
  set worst [lindex $misses 1]
  utl::info FLW 71 "pass $pass: [expr {[llength $misses] / 2}] endpoints under $hold_target ns, worst $worst ns"

  # A smaller driver slows the slew at a macro pin, which can raise the
  # macro's hold time by more than the delay it adds. The drivers of a
  # pass that made the worst slack worse go back to their size and keep it,
  # and the next pass buffers ahead of them instead.
  if {$worst_before ne {} && $worst < $worst_before && [dict size $last_pass] > 0} {
    dict for {name before} $last_pass {
      set inst [$block findInst $name]
      $inst swapMaster [[ord::get_db] findMaster $before]
      if {$before eq [dict get $resized $name]} {
        dict unset resized $name
      }
      lappend kept_size $name
      utl::info FLW 89 "$name back to $before: the worst hold went from $worst_before to $worst ns"
    }
    set last_pass [dict create]
    set worst_before {}
    continue
  }
  if {$worst_before ne {} && $worst < $worst_before + 0.003} {
    utl::warn FLW 72 "hold does not improve; stopped at pass $pass"
    break
  }
  set worst_before $worst

  set buffers [dict create]
  set smaller [dict create]
  set drivers [dict create]
  foreach {pin slack} $misses {
    set name    [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      utl::warn FLW 73 "$name is an output port; left as it is"
      continue
    }
    set cell    [get_cells -of_objects $pin]
    set net     [get_nets -of_objects $pin]
    set driver  [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads   [get_pins -quiet -of_objects $net -filter "direction == input"]
    set setup_slack [tcl::mathfunc::min {*}[lmap load $loads {get_property $load slack_max}]]
    set own_setup   [get_property $pin slack_max]
    set macro_pin   [expr {[get_property $cell ref_name] in $macro_names}]
    if {[llength $driver] != 1 || $own_setup < $setup_floor} {
      utl::warn FLW 74 "$name has no single driver or $own_setup ns of setup; left as it is"
      continue
    }
    # A macro pin whose driver also serves a load short of setup gets its
    # buffer at the pin, where only its own path is slowed
    if {$setup_slack < $setup_floor && !$macro_pin} {
      utl::warn FLW 74 "$name shares its driver with a load at $setup_slack ns of setup; left as it is"
      continue
    }
    set driver_cell [get_cells -of_objects $driver]
    set driver_inst [inst_of $driver]
    set buffer_driver [regexp {^sg13g2_(buf|inv)_} [get_property $driver_cell ref_name]]
    if {$setup_slack < $setup_floor || !$macro_pin} {
      if {$macro_pin} {
        utl::info FLW 88 "$name: buffer at the macro pin, since a load beside it has $setup_slack ns of setup"
      }
      dict set buffers $name [list $pin [inst_of $pin] $name $slack]
    } elseif {[llength $loads] == 1 && $buffer_driver} {
      set input [get_pins -of_objects $driver_cell -filter "direction == input"]
      dict set buffers [get_full_name $input] [list $input $driver_inst $name $slack]
    } elseif {[smaller_master $driver_inst] ne "NULL" && [$driver_inst getName] ni $kept_size} {
      dict set smaller [$driver_inst getName] [list $driver_inst $name $slack]
    } elseif {$buffer_driver} {
      set input [get_pins -of_objects $driver_cell -filter "direction == input"]
      dict set buffers [get_full_name $input] [list $input $driver_inst $name $slack]
    } else {
      dict set drivers [$driver_inst getName] [list $loads $driver_inst $name $slack]
    }
  }
  if {[dict size $buffers] == 0 && [dict size $smaller] == 0 && [dict size $drivers] == 0} {
    break
  }

  set this_pass [dict create]
  dict for {key target} $smaller {
    lassign $target inst name slack
    set before [[$inst getMaster] getName]
    $inst swapMaster [smaller_master $inst]
    dict set this_pass [$inst getName] $before
    if {![dict exists $resized [$inst getName]]} {
      dict set resized [$inst getName] $before
    }
    utl::info FLW 80 "[$inst getName] from $before to [[$inst getMaster] getName] for $name ($slack ns)"
  }

  # A smaller driver that comes within a fifth of a slew or load limit at
  # either corner goes back, and later passes put a buffer behind it
  # instead; its net is routed again, which can add a third to its wire
  # capacitance (the eco stage's slowed_slew_margin)
  dict for {name before} $this_pass {
    set inst [$block findInst $name]
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set fraction [limit_fraction [get_nets -of_objects $output] $out_dir/electrical.rpt]
    if {$fraction < $slowed_margin} {
      $inst swapMaster [[ord::get_db] findMaster $before]
      dict unset this_pass $name
      if {$before eq [dict get $resized $name]} {
        dict unset resized $name
      }
      lappend kept_size $name
      utl::info FLW 84 [format "%s back to %s: %.2f of a slew or load limit left" $name $before $fraction]
    }
  }
  set last_pass $this_pass

  # A flop that drives the pin among other loads gets a buffer of the same
  # drive at its output, so that the slew on the long net stays as it is.
  # The long net then has no extracted wire in this session, so it takes
  # the wire capacitance that the extraction gave it at the fast corner.
  dict for {key target} $drivers {
    lassign $target where beside name slack
    set master [[$beside getMaster] getName]
    regexp {_(\d+)$} $master -> drive
    set cell sg13g2_buf_[expr {$drive >= 2 ? 2 : 1}]
    set wire [wire_capacitance [get_nets -of_objects [lindex $where 0]]]
    dict set buffers [get_full_name [lindex $where 0]] [list $where $beside $name $slack $cell $wire]
  }

  dict for {key target} $buffers {
    lassign $target where beside name slack cell wire
    if {$cell eq {}} {
      set cell $hold_buffer
    }
    insert_buffer -buffer_cell $cell -load_pins $where \
      -buffer_name hold_margin_[llength $added]_ -net_name hold_margin_[llength $added]_net
    if {$wire ne {}} {
      set_load $wire [get_nets -of_objects [lindex $where 0]]
      utl::info FLW 85 "[get_full_name [get_nets -of_objects [lindex $where 0]]] timed with $wire pF of wire"
    }
    # The new buffer is found as the driver of the pins it took over, since
    # the resizer extends the name it was given
    set driver [get_pins -of_objects [get_nets -of_objects $where] -filter "direction == output"]
    set buffer [inst_of $driver]
    set distance [take_fill_site $beside $buffer]
    lappend added [$buffer getName]
    utl::info FLW 75 "[$buffer getName] for $name ($slack ns), [format %.1f $distance] um from [$beside getName]"
  }
}
report_worst_slack -min -digits 4
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 4 -format end
utl::info FLW 76 "[llength $added] hold buffers added, [dict size $resized] cells made smaller, [llength $removed_fills] fill cells taken"

# A hold buffer ahead of a macro input or of an input on a macro output's
# net leaves that pin without its antenna diode. A diode that no pin needs
# any more is rewired, and a new one takes a fill cell's sites.
set diode_change [macro_diodes]
set macro_fills [macro_diodes_on_fill [dict get $diode_change new]]
foreach diode [dict get $diode_change new] {
  lappend added [$diode getName]
}
set removed_fills [concat $removed_fills $macro_fills]

set changes [open $out_dir/changes.txt w]
puts $changes "# Written by flow/hold.tcl: cells added, resized, rewired and taken out"
foreach name $added {
  puts $changes "added $name"
}
foreach diode [dict get $diode_change rewired] {
  puts $changes "rewired [$diode getName] [[[$diode findITerm A] getNet] getName]"
}
foreach name $removed_fills {
  puts $changes "removed $name"
}
dict for {name before} $resized {
  puts $changes "resized $name $before [[[$block findInst $name] getMaster] getName]"
}

# ----------------------------------------------------------------------------
# Routing of the new nets
# ----------------------------------------------------------------------------

# A resized cell keeps its place, and only nets on pins whose shapes
# differ between the two sizes are routed again
proc pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $shapes
}

set touched [dict create]
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
dict for {name before} $resized {
  set inst [$block findInst $name]
  set old_master [[ord::get_db] findMaster $before]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set old_mterm [$old_master findMTerm [$mterm getName]]
    if {[$iterm getNet] ne "NULL" && [pin_shapes $mterm] ne [pin_shapes $old_mterm]} {
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
foreach name [dict get $diode_change nets] {
  dict set touched $name [$block findNet $name]
}
set rerouted 0
foreach net [dict values $touched] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 77 "$rerouted nets routed again"
check_placement -verbose
filler_placement $fill_cells
global_connect
global_route -end_incremental

detailed_route -output_drc $out_dir/drc.rpt -verbose 1 -droute_end_iter 20
set channel [open $out_dir/drc.rpt]
set faults [regexp -all {violation type:} [read $channel]]
close $channel
if {$faults > 0} {
  utl::info FLW 78 "$faults routing faults after 20 passes, routed again"
  detailed_route -output_drc $out_dir/drc.rpt -verbose 1
}

# A rerouted net that breaks an antenna rule gets a diode from
# repair_antennas. Only the fill cells within a few sites of the gate are
# taken out to make room for it, so that no other cell moves.
proc antenna_pins {file} {
  set pins {}
  set pin {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line] && $pin ne {}} {
      lappend pins $pin
    }
  }
  close $channel
  return [lsort -unique $pins]
}

set diode_fills {}
for {set round 1} {$round <= 3} {incr round} {
  check_antennas -report_file $out_dir/antenna.rpt
  set pins [antenna_pins $out_dir/antenna.rpt]
  if {$pins eq {}} {
    break
  }
  utl::info FLW 81 "round $round: antenna misses at [join $pins {, }]"
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  foreach pin $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 82 "no instance for antenna pin $pin"
    }
    lassign [$inst getLocation] x y
    foreach fill [$block getInsts] {
      if {![string match sg13g2_fill_* [[$fill getMaster] getName]]} {
        continue
      }
      lassign [$fill getLocation] fx fy
      if {abs($fx - $x) <= $reach && abs($fy - $y) <= $reach} {
        lappend diode_fills [$fill getName]
        odb::dbInst_destroy $fill
      }
    }
  }
  repair_antennas -ratio_margin 30
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $out_dir/drc.rpt -verbose 1
}
check_antennas -report_file $out_dir/antenna.rpt
if {[antenna_pins $out_dir/antenna.rpt] ne {}} {
  utl::warn FLW 83 "antenna misses left after three rounds"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $antenna_cell && [lsearch -exact $start_diodes [$inst getName]] < 0} {
    puts $changes "added [$inst getName]"
  }
}
foreach name $diode_fills {
  puts $changes "removed $name"
}
close $changes

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

report_design_area
write_db $out_dir/$design.odb
file copy -force $start_dir/$design.sdc $out_dir/$design.sdc
