# ----------------------------------------------------------------------------
# signoff_session.tcl    One corner timed as sign-off times it
# ----------------------------------------------------------------------------

# The SPEF must be the design's, at the corner's capacitance unit; its
# path divider is returned. The caller's fail procedure reports a miss.
proc spef_divider {spef_file corner} {
  global design cap_factor
  set channel [open $spef_file]
  set header [read $channel 2000]
  close $channel
  if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $header -> spef_design] || $spef_design ne $design} {
    fail "$spef_file is not a SPEF of $design"
  }
  set unit "[format %g $cap_factor($corner)] PF"
  if {![regexp -line {^\*C_UNIT\s+(\S+\s+\S+)} $header -> spef_unit] || $spef_unit ne $unit} {
    fail "$spef_file does not carry the $corner corner's C_UNIT $unit"
  }
  if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
    fail "$spef_file has no *DIVIDER"
  }
  return $divider
}

# The port budgets ask for clock arrivals, so the parasitics are read ahead
# of the SDC. They are read again after it, because a net whose arrival was
# asked for keeps its reduced model and misses the SDC's later set_load.
proc time_as_signoff {corner odb_file spef_file divider sdc_file} {
  global corner_libs
  define_corners $corner
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
  read_db $odb_file

  sta::set_path_divider $divider
  read_spef $spef_file
  sta::set_path_divider /
  set ::clock_tree_built 1
  read_sdc $sdc_file
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  sta::set_path_divider $divider
  read_spef $spef_file
  sta::set_path_divider /
}
