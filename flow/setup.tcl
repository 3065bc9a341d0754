# ----------------------------------------------------------------------------
# setup.tcl    Kit, cells and shared settings of the flow
# ----------------------------------------------------------------------------

set design       mattole_fwd
set flow_dir     [file normalize [file dirname [info script]]]
set root_dir     [file dirname $flow_dir]
set build_dir    $root_dir/build/$design
set threads      8
if {[info exists ::env(NUM_THREADS)]} {
  set threads $::env(NUM_THREADS)
}

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set cell_gds     $platform_dir/gds/sg13g2_stdcell.gds

set fifo_macro   RM_IHPSG13_1P_256x64_c2_bm_bist
set table_macro  RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_names  [list $fifo_macro $table_macro]

set macro_lefs   {}
set macro_gds    {}
foreach macro $macro_names {
  lappend macro_lefs $sram_dir/lef/$macro.lef
  lappend macro_gds  $sram_dir/gds/$macro.gds
}

# Liberty per corner
set corner_cells(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set corner_cells(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set corner_macro(slow) slow_1p08V_125C
set corner_macro(fast) fast_1p32V_m55C

foreach corner {slow fast} {
  set corner_libs($corner) [list $corner_cells($corner)]
  foreach macro $macro_names {
    lappend corner_libs($corner) $sram_dir/lib/${macro}_$corner_macro($corner).lib
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Lists written by the approved-cell script
set cell_lists $root_dir/build/cells
foreach {name file} {dont_use_cells dont_use.txt clock_buffers clock_buffers.txt} {
  set channel [open $cell_lists/$file]
  set $name [regexp -all -inline {\S+} [read $channel]]
  close $channel
}

set clock_gate     sg13g2_slgcp_1
set tie_high       {sg13g2_tiehi L_HI}
set tie_low        {sg13g2_tielo L_LO}
set fill_cells     {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set antenna_cell   sg13g2_antennanp

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set signal_layers  Metal2-TopMetal1
set pin_layer_h    Metal3
set pin_layer_v    Metal2

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc_file $root_dir/constraints/$design.func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file [file normalize $::env(SDC_FILE)]
}

# test_mode and scan_en stay free in the flow, so that shift paths are timed
# and hold-repaired too. Both are constant in either sign-off mode, so their
# own setup paths, an enable tree over every scan flop at the core clock,
# are left out.
set ::test_controls_free 1

proc read_constraints {file} {
  read_sdc $file
  set_false_path -setup -from [get_ports {test_mode scan_en}]
}

# ----------------------------------------------------------------------------
# OpenROAD sessions
# ----------------------------------------------------------------------------

proc read_libraries {} {
  global corner_libs threads
  set_thread_count $threads
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_stage {stage} {
  global build_dir design platform_dir dont_use_cells
  read_libraries
  read_db $build_dir/$stage/$design.odb
  set ::clock_tree_built [expr {$stage ni {floorplan gplace place}}]
  read_constraints $build_dir/$stage/$design.sdc
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# Detailed routing, then up to three rounds of antenna repair, each with a
# detailed route of its own. Detailed routing can move a long net to a
# higher layer and break an antenna rule again; fill makes way for each
# round of diodes.
proc detailed_route_with_antenna_rounds {out_dir} {
  global fill_cells
  detailed_route -output_drc $out_dir/drc.rpt -verbose 1
  set round 0
  while {[check_antennas] && $round < 3} {
    remove_fillers
    repair_antennas -ratio_margin 30
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $out_dir/drc.rpt -verbose 1
    incr round
  }
  check_antennas -report_file $out_dir/antenna.rpt
}

# Pins whose slew or load slack is under a share (margin) of the limit, at
# any loaded corner.
# Each table lists the worst pins first, and a table that is full while its
# last pin still lies within the margin of the largest limit in it would
# leave pins out, which stops the stage.
set electrical_count 500
proc electrical_misses {file margin} {
  global electrical_count
  report_check_types -max_slew -max_capacitance -max_count $electrical_count \
    -no_line_splits -digits 4 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pins {}
  set table {}
  foreach line [split $text \n] {
    if {$line in {"max slew" "max capacitance"}} {
      set table $line
      dict set rows $table 0
      dict set largest $table 0.0
    } elseif {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} \
                 $line -> pin limit value slack]} {
      if {$table eq {}} {
        utl::error FLW 59 "a pin outside the slew and load tables in $file: $line"
      }
      dict incr rows $table
      dict set largest $table [expr {max([dict get $largest $table], $limit)}]
      dict set last $table $slack
      if {$slack < $margin * $limit} {
        lappend pins $pin
      }
    }
  }
  foreach table {"max slew" "max capacitance"} {
    if {![info exists rows] || ![dict exists $rows $table]} {
      utl::error FLW 58 "no $table table in $file"
    }
    if {[dict get $rows $table] >= $electrical_count
        && [dict get $last $table] < $margin * [dict get $largest $table]} {
      utl::error FLW 60 "the $table table of $file is full within the margin"
    }
  }
  return [lsort -unique $pins]
}

# Smallest share of its limit that a slew or load slack of one net's pins
# keeps, at any loaded corner
proc limit_fraction {net file} {
  report_check_types -max_slew -max_capacitance -net $net -max_count 1000 \
    -no_line_splits -digits 4 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach table {"max slew" "max capacitance"} {
    if {[lsearch -exact [split $text \n] $table] < 0} {
      utl::error FLW 61 "no $table table in $file"
    }
  }
  set fraction 1.0
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} \
           $line -> pin limit value slack] && $limit > 0} {
      set fraction [expr {min($fraction, $slack / $limit)}]
    }
  }
  return $fraction
}

# The kit's fill rules also cover TopMetal2, which belongs to the chip, so a
# run-time copy leaves that layer out
proc write_fill_rules {file} {
  global platform_dir
  exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
del rules["layers"]["TopMetal2"]
json.dump(rules, open(sys.argv[2], "w"), indent=2)
} $platform_dir/fill.json $file
  return $file
}

# The cell and macro layouts are merged into the DEF by KLayout, with every
# LEF named by its full path
proc write_layout_gds {def_file gds_file} {
  global design flow_dir platform_dir tech_lef cell_lef macro_lefs cell_gds macro_gds
  exec klayout -zz -r $flow_dir/gds.py \
    -rd design=$design \
    -rd def_file=$def_file \
    -rd gds_file=$gds_file \
    -rd tech_file=$platform_dir/sg13g2.lyt \
    -rd map_file=$platform_dir/sg13g2.map \
    -rd lef_files=[join [concat $tech_lef $cell_lef $macro_lefs] ,] \
    -rd layouts=[join [concat $cell_gds $macro_gds] ,] >@ stdout 2>@ stderr
}

proc write_stage {stage} {
  global build_dir design sdc_file
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/$design.odb
  file copy -force $sdc_file $build_dir/$stage/$design.sdc
}
