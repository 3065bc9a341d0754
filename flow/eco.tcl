# ----------------------------------------------------------------------------
# eco.tcl    Timing ECO on the routed database
# ----------------------------------------------------------------------------
#
# Times the routed block on its extracted wires with the kit's rules, with
# capacitance 12% above nominal at the slow corner and 12% below at the
# fast one, each corner from its own SPEF, as sign-off does. Slew and load
# misses are repaired first, by sizing or a buffer at the load, then setup
# by sizing, hold at the SRAM inputs by smaller drivers, and antenna misses
# by diodes. With ECO_HOLD=1 hold is repaired by buffers as well, at the
# SRAM inputs ahead of the pin's driver. The cells
# that did not change stay locked, and only the nets on new or resized
# cells and nets whose pins changed are routed again. With nothing to
# repair the routed database passes through unchanged.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] diodes.tcl]
read_stage route
set out_dir $build_dir/eco
file mkdir $out_dir

# Setup to the release's 0.050 ns on sign-off's parasitics, with room for
# the extraction of the rerouted nets; the fill's share is left to the
# margin stage, which times it
set setup_margin      0.10
set hold_margin       0.03
set sram_hold_margin  0.06
set sram_slow_margin  0.03
# Slew and load limits are met with a tenth of each limit to spare, since
# the hold and margin stages route some nets again: in run 17 a write-data
# net that the repair left at 297.6 fF against its 300 fF came out at
# 301.8 fF once the hold stage had routed it again
set electrical_margin 0.10
# A driver made smaller for an SRAM input's hold leaves a fifth of its
# loads' slew limit: its net is routed again, and in run 17 a table's
# A_DIN[22] read 0.509 ns against 0.595 ns here and 0.671 ns once routed
# again (its wire capacitance 32% higher, beside a new diode)
set slowed_slew_margin 0.20
set cap_factor(slow) 1.12
set cap_factor(fast) 0.88

# ----------------------------------------------------------------------------
# Extraction per corner
# ----------------------------------------------------------------------------

proc extract_corners {tag} {
  global platform_dir out_dir design cap_factor
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  # adjust_rc factors are absolute, taken against the extraction
  foreach corner {slow fast} {
    adjust_rc -res_factor 1.0 -cc_factor $cap_factor($corner) \
      -gndc_factor $cap_factor($corner)
    write_spef $out_dir/$design.$tag.$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/$design.$tag.$corner.spef
  }
}

# Worst slack and misses per corner, to set beside sign-off's figures
proc report_stage {tag} {
  global out_dir
  puts "timing $tag"
  report_tns
  foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
      set report $out_dir/${check}_$tag.$corner.rpt
      report_checks -path_delay $side -corner $corner -slack_max 0.1 \
        -group_path_count 100000 -endpoint_path_count 1 -digits 4 \
        -format end > $report
      set channel [open $report]
      set slacks [regexp -all -inline {\S+(?= \((?:MET|VIOLATED)\))} [read $channel]]
      close $channel
      set misses [llength [lsearch -all -regexp $slacks {^-}]]
      set worst "over 0.1"
      if {[llength $slacks] > 0} {
        set worst [tcl::mathfunc::min {*}$slacks]
      }
      puts "$tag $corner $check: worst $worst ns, $misses endpoints miss"
    }
  }
}

# Extraction changes the wires it reads, and the router then stops on them
# (DRT-1010), so the routed database is extracted in a session of its own
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
  extract_corners before
  report_stage before
  exit
}
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/$design.before.$corner.spef
}

# Rerouting hold buffers beside the macros stalled the router on the
# Metal4 and Metal5 straps over them (86 faults left after four passes,
# then 35 minutes a pass), so hold is repaired here only when ECO_HOLD is 1
# and is otherwise left to the routing stage
set repair_hold [expr {[info exists ::env(ECO_HOLD)] && $::env(ECO_HOLD) eq "1"}]


set setup_worst  [worst_slack -max]
set hold_worst   [worst_slack -min]
set slew_misses  [sta::max_slew_violation_count]
set cap_misses   [sta::max_capacitance_violation_count]
set near_limits  [llength [electrical_misses $out_dir/electrical_start.rpt $electrical_margin]]
set antenna_nets [check_antennas]
utl::info FLW 43 "setup $setup_worst ns, hold $hold_worst ns, $slew_misses slew and\
  $cap_misses load misses, $near_limits pins within the margin of a limit,\
  $antenna_nets antenna nets"
set hold_floor [expr {$repair_hold ? $hold_margin : 0.0}]
if {$setup_worst >= $setup_margin && $hold_worst >= $hold_floor
    && $near_limits == 0 && $antenna_nets == 0} {
  utl::info FLW 40 "no timing, electrical or antenna miss on the routed database; nothing to repair"
  write_stage eco
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Masters and net connections as they stand: only new and resized cells
# move, and only nets whose pins changed are routed again
set block [ord::get_db_block]
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_signature $net]
}

remove_fillers
global_route -start_incremental

# Slew and load
# repair_design judges each net on estimated wires and leaves the extracted
# misses as they are (34 buffers on other nets, the 7 slew and 3 load
# misses unchanged), so the drivers of the missing nets are sized up
# instead. The nets keep their extracted wires, one size more than the
# first that passes is kept for margin, and each later pass times again.

# The database keeps brackets in instance names escaped
proc pin_iterm {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 0} {
    return NULL
  }
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    utl::warn FLW 51 "no instance for $name"
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

proc pin_driver {name} {
  set iterm [pin_iterm $name]
  if {$iterm eq "NULL"} {
    return NULL
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# Next drive strength of the same family, larger or smaller, that is not
# on the dont-use list
proc resized {inst direction} {
  global dont_use_cells
  if {![regexp {^(sg13g2_.*)_(\d+)$} [[$inst getMaster] getName] -> family size]} {
    return NULL
  }
  if {$direction eq "larger"} {
    set order {2 4 8 16}
  } else {
    set order {8 4 2 1}
  }
  foreach other $order {
    if {$direction eq "larger" ? $other <= $size : $other >= $size} {
      continue
    }
    set master [[ord::get_db] findMaster ${family}_$other]
    if {$master ne "NULL" && "${family}_$other" ni $dont_use_cells} {
      return $master
    }
  }
  return NULL
}

set sized [dict create]
set no_larger {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set drivers [dict create]
  foreach pin [electrical_misses $out_dir/electrical.rpt $electrical_margin] {
    set inst [pin_driver $pin]
    if {$inst ne "NULL"} {
      dict set drivers [$inst getName] $inst
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  utl::info FLW 48 "pass $pass: [dict size $drivers] drivers over a slew or load limit"
  dict for {name inst} $drivers {
    set master [resized $inst larger]
    if {$master eq "NULL"} {
      if {$name ni $no_larger} {
        lappend no_larger $name
      }
      continue
    }
    $inst swapMaster $master
    dict set sized $name $inst
  }
}
dict for {name inst} $sized {
  set master [resized $inst larger]
  if {$master ne "NULL"} {
    $inst swapMaster $master
  }
  utl::info FLW 50 "$name sized to [[$inst getMaster] getName]"
}

# A driver with no larger size, such as a flop at the far end of a table
# write-data net, gets a buffer at each load pin that misses. The long wire
# then ends on the buffer's input, whose limit is the cell's 2.5 ns rather
# than the macro pin's 0.6 ns.
set load_buffers 0
foreach pin [electrical_misses $out_dir/electrical.rpt $electrical_margin] {
  set inst [pin_driver $pin]
  if {$inst eq "NULL" || [$inst getName] ni $no_larger} {
    continue
  }
  set iterm [pin_iterm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    utl::warn FLW 49 "[$inst getName] has no larger size, and $pin takes no load buffer"
    continue
  }
  set name load_buffer_$load_buffers
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] \
    -buffer_name $name -net_name ${name}_net
  set buffer [pin_driver $pin]
  set box [$iterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
  utl::info FLW 53 "$pin driven through [$buffer getName]"
  incr load_buffers
}
report_check_types -max_slew -max_capacitance -violators

# Setup
# Rebuffering needs global routes that a database read from disk lacks.
# Pin swaps are left out, because a swapped pin loses its share of the
# extracted net here: two swaps read 0.12 ns of gain that the rerouted
# nets did not keep (83.7 fF in session, 89.1 fF extracted on one).
repair_timing -setup -verbose -setup_margin $setup_margin \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap

# Hold at the SRAM inputs by slower drivers
# A smaller driver adds delay and softens the pin's slew, which lowers the
# macro's hold time as well, and it needs no new cell or net beside the
# macro straps. Only buffers are made smaller, only where the driver's
# loads keep 0.3 ns of setup, and one size a pass.
set slowed [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $sram_slow_margin] {
    lappend ends [get_property $path endpoint]
  }
  set drivers [dict create]
  foreach pin $ends {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_names} {
      continue
    }
    set inst [pin_driver [get_full_name $pin]]
    if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[get_property $output slack_max] < 0.3} {
      continue
    }
    dict set drivers [$inst getName] $inst
  }
  set count 0
  dict for {name inst} $drivers {
    set master [resized $inst smaller]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      dict set slowed $name [$master getName]
      incr count
    }
  }
  utl::info FLW 54 "pass $pass: $count drivers of SRAM inputs made smaller"
  if {$count == 0} {
    break
  }
}

# A smaller driver that now misses a slew or load limit goes back one size
foreach pin [electrical_misses $out_dir/electrical_slowed.rpt $electrical_margin] {
  set inst [pin_driver $pin]
  if {$inst ne "NULL" && [dict exists $slowed [$inst getName]]} {
    $inst swapMaster [resized $inst larger]
    utl::info FLW 55 "[$inst getName] back to [[$inst getMaster] getName] for $pin"
  }
}
# A smaller driver must also leave slowed_slew_margin of its loads' slew
# limit, since its net is routed again (see above)

dict for {name master} $slowed {
  set inst [$block findInst $name]
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  if {[limit_fraction [get_nets -of_objects $output] $out_dir/slew_margin.rpt] < $slowed_slew_margin} {
    $inst swapMaster [resized $inst larger]
    utl::info FLW 57 "$name back to [[$inst getMaster] getName] for its slew margin"
  }
}
dict for {name master} $slowed {
  utl::info FLW 56 "$name made smaller, now [[[$block findInst $name] getMaster] getName]"
}

# Hold at the SRAM inputs
# A buffer placed at an SRAM pin sharpens the pin's slew, and the macro's
# hold time grows by about as much as the buffer adds (A_DIN[46] went from
# -0.05 to -0.08 ns with one). Delay goes in ahead of the pin's own driver
# instead, so that the routed net into the macro and its slew stay as they
# are; only a driver shared with other loads gets its buffer at the pin.
# Each pass times the new nets with no wire, so the margin is wider than
# the one for other endpoints.
set sram_buffers 0
set sram_worst_before {}
for {set pass 1} {$repair_hold && $pass <= 8} {incr pass} {
  # Path ends do not outlive the next timing update, so they are read first
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $sram_hold_margin] {
    lappend misses [get_property $path endpoint] [get_property $path slack]
  }
  set targets {}
  set sram_worst {}
  foreach {pin slack} $misses {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ni $macro_names} {
      continue
    }
    if {$sram_worst eq {} || $slack < $sram_worst} {
      set sram_worst $slack
    }
    if {[get_property $pin slack_max] < 0.3} {
      utl::warn FLW 45 "[get_full_name $pin] has too little setup slack for a hold buffer"
      continue
    }
    set net     [get_nets -of_objects $pin]
    set driver  [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads   [get_pins -quiet -of_objects $net -filter "direction == input"]
    set target  $pin
    if {[llength $driver] == 1 && [llength $loads] == 1} {
      set driver_cell [get_cells -of_objects $driver]
      if {[regexp {^sg13g2_(buf|inv)_} [get_property $driver_cell ref_name]]} {
        set target [get_pins -of_objects $driver_cell -filter "direction == input"]
      }
    }
    lappend targets $target
  }
  if {$targets eq {}} {
    break
  }
  utl::info FLW 44 "pass $pass: [llength $targets] SRAM inputs under $sram_hold_margin ns,\
    worst $sram_worst ns"
  # A pass that gains under 5 ps stops the loop
  if {$sram_worst_before ne {} && $sram_worst < $sram_worst_before + 0.005} {
    utl::warn FLW 46 "SRAM input hold does not converge; stopped at pass $pass"
    break
  }
  set sram_worst_before $sram_worst
  foreach target $targets {
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $target \
      -buffer_name sram_hold_$sram_buffers -net_name sram_hold_net_$sram_buffers
    incr sram_buffers
  }
}
utl::info FLW 47 "$sram_buffers hold buffers at SRAM inputs"

# Other hold misses
if {$repair_hold} {
  repair_timing -hold -verbose -hold_margin $hold_margin
}
if {$antenna_nets > 0} {
  repair_antennas -ratio_margin 30
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Buffers ahead of macro inputs, or on a macro output's net, leave pins
# without their antenna diodes: new diodes are legalized with the other new
# cells, and the nets of a rewired one are routed again below
macro_diodes

set changed {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)]
      || $master_before($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 41 "[llength $changed] new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets on new or resized cells, and nets whose pins changed
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![info exists pins_before($name)]
      || $pins_before($name) ne [net_signature $net]} {
    dict set touched $name $net
  }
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
utl::info FLW 42 "$rerouted nets routed again"
global_route -end_incremental
check_placement -verbose

filler_placement $fill_cells
global_connect

# Detailed routing of the changed nets. The first run is capped at 20
# passes, because on a routed block the router can spend over half an hour
# on each late pass around the macro straps. Faults that it leaves (two
# Metal4 shorts in the last full run) take a second, uncapped run, which
# starts from the wires as they are. Up to three rounds of antenna repair
# follow, as in the routing stage.
proc route_faults {file} {
  set channel [open $file]
  set faults [regexp -all {violation type:} [read $channel]]
  close $channel
  return $faults
}

proc eco_detailed_route {out_dir} {
  detailed_route -output_drc $out_dir/drc.rpt -verbose 1 -droute_end_iter 20
  set faults [route_faults $out_dir/drc.rpt]
  if {$faults > 0} {
    utl::info FLW 52 "$faults routing faults after 20 passes, routed again"
    detailed_route -output_drc $out_dir/drc.rpt -verbose 1
  }
}

eco_detailed_route $out_dir
set round 0
while {[check_antennas] && $round < 3} {
  remove_fillers
  repair_antennas -ratio_margin 30
  filler_placement $fill_cells
  global_connect
  eco_detailed_route $out_dir
  incr round
}
check_antennas -report_file $out_dir/antenna.rpt
report_design_area
write_stage eco

# ----------------------------------------------------------------------------
# Timing after the repair
# ----------------------------------------------------------------------------

# The written database is not changed by this
extract_corners after
report_stage after
report_check_types -max_slew -max_capacitance -violators
