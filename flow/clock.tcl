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
# Trees
# ----------------------------------------------------------------------------

set tree_buffers {}
foreach cell $clock_buffers {
  if {[string match sg13g2_buf_* $cell]} {
    lappend tree_buffers $cell
  }
}

# Leaves drive at most eight sinks, the Liberty's fanout limit
repair_clock_inverters
clock_tree_synthesis -buf_list $tree_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 200 \
  -apply_ndr none -repair_clock_nets

# ----------------------------------------------------------------------------
# Macros on the register tree
# ----------------------------------------------------------------------------

# Each macro is clocked from the input of the leaf buffer that clocks most
# of its capture registers, one buffer ahead of them. The read path gains
# that delay, and the hold of the macro's inputs eases.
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
  if {![dict size $leaves]} {
    utl::warn FLW 21 "[$inst getName] has no capture register on its outputs"
  } else {
    set tap [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
    foreach iterm [$tap getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [[$driver getMaster] getName] in $tree_buffers} {
        set tap [[$driver findITerm A] getNet]
        break
      }
    }
  }
  [$inst findITerm A_CLK] connect $tap
  utl::info FLW 20 "[$inst getName] clocked from [$tap getName]"
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement

repair_timing -setup -verbose -setup_margin 0.05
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
