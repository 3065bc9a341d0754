# ----------------------------------------------------------------------------
# fill_parasitics.tcl    Extraction and timing with the block's fill
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] signoff_session.tcl]
source $root_dir/flow/corners.tcl

proc fail {message} {
  puts "FAIL  fill parasitics  $message"
  exit 1
}

proc setting {variable {default ""}} {
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  return $default
}

set stage    [setting FILL_STAGE final]
set step     [setting FILL_STEP]
set out_dir  [file normalize [setting FILL_DIR $root_dir/build/fill_parasitics/$stage]]
set odb_file [file normalize [setting FILL_ODB $build_dir/$stage/$design.odb]]
if {![file exists $odb_file]} {
  fail "$odb_file does not exist"
}
set_thread_count $threads

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

if {$step eq "extract"} {
  set run           [setting FILL_RUN]
  set fill_layers   [setting FILL_LAYERS]
  set database_fill [setting FILL_DATABASE_FILL keep]
  set shapes_file   $out_dir/fill_shapes.txt
  set rules         $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  if {![regexp {^[A-Za-z0-9_]+$} $run]} {
    fail "FILL_RUN '$run' is no plain name"
  }
  if {$database_fill ni {keep remove ground}} {
    fail "FILL_DATABASE_FILL '$database_fill' is none of keep, remove and ground"
  }
  if {![file readable $rules]} {
    fail "$rules does not exist"
  }
  file mkdir $out_dir/extract

  read_db $odb_file
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]

  # The rules file holds no via resistance, so every cut layer takes the
  # RESISTANCE of its LAYER section in the kit's LEF, as sign-off sets it
  set channel [open $tech_lef]
  set section ""
  while {[gets $channel line] >= 0} {
    regsub {#.*} $line "" line
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> section]} {
      continue
    }
    if {$section ne "" && [regexp "^\\s*END\\s+$section\\s*\$" $line]} {
      set section ""
    } elseif {$section ne "" && ![info exists lef_ohms($section)]
              && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([-+0-9.eE]+)} $line -> ohms]} {
      set lef_ohms($section) $ohms
    }
  }
  close $channel
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "CUT"} {
      continue
    }
    set name [$layer getName]
    if {![info exists lef_ohms($name)]} {
      fail "$tech_lef gives no resistance for $name"
    }
    $layer setResistance $lef_ohms($name)
    puts "cut $name $lef_ohms($name) ohm"
  }

  # Shapes added to the ground net go into one special wire of its own
  proc ground_wire {} {
    global ground_swire
    if {[info exists ground_swire]} {
      return $ground_swire
    }
    set grounds {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] eq "GROUND" && [$net isSpecial]} {
        lappend grounds $net
      }
    }
    if {[llength $grounds] != 1} {
      fail "the database holds [llength $grounds] special ground nets, not one"
    }
    set ground_swire [odb::dbSWire_create [lindex $grounds 0] ROUTED]
    return $ground_swire
  }

  # Flow's own fill
  set fills [$block getFills]
  puts "database fill  [llength $fills] shapes, $database_fill"
  if {$database_fill eq "ground"} {
    foreach fill $fills {
      set rect [$fill getRect]
      odb::dbSBox_create [ground_wire] [$fill getTechLayer] \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
    }
  }
  if {$database_fill ne "keep"} {
    foreach fill $fills {
      odb::dbFill_destroy $fill
    }
  }

  # GDS fill as special wires of the ground net, which bounds floating
  # fill from above
  if {$fill_layers ne ""} {
    foreach name $fill_layers {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        fail "$name is no routing layer of the database"
      }
      set routing($name) $layer
      set added($name) 0
    }

    if {![file readable $shapes_file]} {
      fail "$shapes_file does not exist"
    }
    set channel [open $shapes_file]
    gets $channel line
    if {![regexp {^dbu (\S+)$} $line -> gds_dbu]} {
      fail "$shapes_file does not begin with its database unit"
    }
    set scale [expr {[$block getDbUnitsPerMicron] * $gds_dbu}]
    if {abs($scale - 1.0) > 1e-9} {
      fail "GDS unit $gds_dbu um differs from the database's [expr {1.0 / [$block getDbUnitsPerMicron]}] um"
    }
    gets $channel line
    set die [$block getDieArea]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {$line ne "outline $die_box"} {
      fail "GDS '$line' is not the die area $die_box"
    }

    set swire [ground_wire]
    set complete 0
    while {[gets $channel line] >= 0} {
      set fields [split $line " "]
      set name [lindex $fields 0]
      if {[info exists routing($name)]} {
        lassign $fields name x0 y0 x1 y1
        odb::dbSBox_create $swire $routing($name) $x0 $y0 $x1 $y1 FILLWIRE
        incr added($name)
      } elseif {$name eq "layer"} {
        set listed([lindex $fields 1]) [lindex $fields 3]
      } elseif {$name eq "end"} {
        set complete 1
      }
    }
    close $channel
    if {!$complete} {
      fail "$shapes_file ends early"
    }
    foreach name $fill_layers {
      if {![info exists listed($name)] || $added($name) != $listed($name) || $added($name) == 0} {
        fail "$shapes_file holds no complete $name fill"
      }
      puts "added fill  $name  $added($name) boxes on [[$swire getNet] getName]"
    }
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/extract/$run.spef

  # Corner copies as sign-off writes them, one extraction scaled through
  # C_UNIT
  set corner_dir [setting FILL_CORNERS]
  if {$corner_dir ne ""} {
    file mkdir $corner_dir
    set channel [open $out_dir/extract/$run.spef]
    set text [read $channel]
    close $channel

    # A slash inside a flat name would read as a hierarchy divider, so
    # sign-off then writes another divider, and so does this copy
    set names [string range $text 0 [string first "*D_NET" $text]]
    if {[regexp -line {^\*\d+ \S*[^\\\s]/} $names]} {
      regsub {\*DIVIDER /} $text {*DIVIDER |} text
    }
    foreach corner {slow typ fast} {
      set unit "*C_UNIT [format %g $cap_factor($corner)] PF"
      set copy $text
      if {![regsub {\*C_UNIT 1 PF} $copy $unit copy]} {
        fail "$out_dir/extract/$run.spef carries no C_UNIT of 1 PF"
      }
      set corner_spef [file join $corner_dir $signoff_corner($corner).spef]
      set channel [open $corner_spef.part w]
      puts -nonewline $channel $copy
      close $channel
      file rename -force $corner_spef.part $corner_spef
      puts "written $corner_spef with $unit"
    }
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Timing as sign-off builds it
# ----------------------------------------------------------------------------

if {$step ne "time"} {
  fail "FILL_STEP '$step' is neither extract nor time"
}

# Case analysis on test_mode and scan_en, as in sign-off
set ::test_controls_free 0

set corner    [setting FILL_CORNER]
set spef_file [file normalize [setting FILL_SPEF]]
set label     [setting FILL_LABEL]
set report    [file normalize [setting FILL_REPORT $root_dir/build/signoff/$design/report.json]]
if {![info exists signoff_corner($corner)]} {
  fail "FILL_CORNER '$corner' is none of [array names signoff_corner]"
}
if {![file readable $spef_file]} {
  fail "FILL_SPEF '$spef_file' does not exist or cannot be read"
}

set divider [spef_divider $spef_file $corner]

time_as_signoff $corner $odb_file $spef_file $divider $sdc_file

# ----------------------------------------------------------------------------
# Worst endpoints
# ----------------------------------------------------------------------------

puts ""
puts "database    $odb_file"
puts "parasitics  $spef_file"
puts "corner      $corner ($signoff_corner($corner)), func mode, constraints [file tail $sdc_file]"
puts ""

foreach {check side} {setup max hold min} {
  set worst($check) [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no $check path found"
  }
  set first [expr {[[lindex $ends 0] slack] * 1e9}]
  if {abs($first - $worst($check)) > 1e-6} {
    fail [format "worst %s path %.6f ns differs from the worst slack %.6f ns" $check $first $worst($check)]
  }
  set rank 0
  foreach end [lrange $ends 0 9] {
    incr rank
    puts [format "ENDPOINT  %s  %s  %s  %2d  %+.6f  %s" $label $corner $check $rank \
      [expr {[$end slack] * 1e9}] [get_full_name [$end pin]]]
  }
}
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set setup_misses [llength [find_timing_paths -path_delay max -slack_max 0 \
  -group_path_count 1000000 -endpoint_path_count 1]]

# Endpoints that another session listed, each timed here too
set watch_log [setting FILL_WATCH]
if {$watch_log ne ""} {
  if {![file readable $watch_log]} {
    fail "FILL_WATCH '$watch_log' does not exist"
  }
  set channel [open $watch_log]
  set listed [regexp -all -inline -line "^ENDPOINT  \\S+  $corner  (\\w+)\\s+(\\d+)  \\S+  (\\S+)\$" [read $channel]]
  close $channel
  if {![llength $listed]} {
    fail "$watch_log lists no $corner endpoint"
  }
  foreach {line check rank pin} $listed {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    # Brackets of the flat instance names are escaped, those of a bus pin
    # are left for the bit to be found
    set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set port [string range $pin [expr {[string last / $pin] + 1}] end]
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $instance]/$port]
    if {[llength $pins] != 1} {
      fail "endpoint $pin of $watch_log is not one pin here"
    }
    set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      fail "no $check path ends at $pin"
    }
    puts [format "WATCH  %s  %s  %s  %2d  %+.6f  %s" $label $corner $check $rank \
      [expr {[[lindex $paths 0] slack] * 1e9}] $pin]
  }
}

# On sign-off's own parasitics the slacks must be sign-off's to the
# picosecond, or this session differs from sign-off's
if {[setting FILL_CALIBRATE 0]} {
  if {![file readable $report]} {
    fail "$report does not exist, so the session cannot be compared with sign-off"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach check {setup hold} {
    set key ${check}_slack_func_$signoff_corner($corner)_ns
    if {![regexp "\"$key\":\\s*(\[-+0-9.eE\]+)" $text -> signoff_slack]} {
      fail "$report holds no $key"
    }
    set difference [expr {$worst($check) - $signoff_slack}]
    puts [format "%-5s  sign-off %+.6f ns, here %+.6f ns, %+.6f ns apart" \
      $check $signoff_slack $worst($check) $difference]
    if {abs($difference) > 0.0005} {
      fail "$check slack at $corner on sign-off's parasitics is not sign-off's"
    }
  }
}

puts [format "RESULT  timing  %s  %s  setup %+.6f ns  tns %.3f ns over %d endpoints  hold %+.6f ns" \
  $label $corner $worst(setup) $setup_tns $setup_misses $worst(hold)]
exit 0
