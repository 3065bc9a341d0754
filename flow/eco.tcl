# ----------------------------------------------------------------------------
# eco.tcl    Timing ECO on the routed database
# ----------------------------------------------------------------------------
#
# Times the routed block on its extracted wires with the kit's rules, with
# capacitance 12% above nominal at the slow corner and 12% below at the
# fast one, each corner from its own SPEF, as sign-off does. Setup misses
# are repaired by sizing and pin swaps, hold misses by buffers and antenna
# misses by diodes; the cells that did not change stay locked, and only the
# nets on new or resized cells and nets whose pins changed are routed again.
# With nothing to repair the routed database passes through unchanged.

source [file join [file dirname [info script]] setup.tcl]
read_stage route
set out_dir $build_dir/eco
file mkdir $out_dir

set setup_margin 0.02
set hold_margin  0.03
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

proc report_stage {tag} {
  global out_dir
  puts "timing $tag"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -corner slow -group_path_count 10 \
    -format end > $out_dir/setup_$tag.rpt
  report_checks -path_delay min -group_path_count 10 \
    -format end > $out_dir/hold_$tag.rpt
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

set setup_worst [worst_slack -max]
set hold_worst  [worst_slack -min]
set antenna_nets [check_antennas]
utl::info FLW 43 "setup $setup_worst ns, hold $hold_worst ns, $antenna_nets antenna nets"
if {$setup_worst >= $setup_margin && $hold_worst >= $hold_margin
    && $antenna_nets == 0} {
  utl::info FLW 40 "no timing or antenna miss on the routed database; nothing to repair"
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
# Rebuffering needs global routes that a database read from disk lacks
repair_timing -setup -verbose -setup_margin $setup_margin \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold  -verbose -hold_margin $hold_margin
if {$antenna_nets > 0} {
  repair_antennas -ratio_margin 30
}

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
detailed_route_with_antenna_rounds $out_dir
report_design_area
write_stage eco

# ----------------------------------------------------------------------------
# Timing after the repair
# ----------------------------------------------------------------------------

# The written database is not changed by this
extract_corners after
report_stage after
