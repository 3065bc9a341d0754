# ----------------------------------------------------------------------------
# corners.tcl    Corner libraries and sign-off capacitance factors
# ----------------------------------------------------------------------------

package require json

# Sign-off extracts once and scales every capacitance by the corner's
# factor, which it writes as the SPEF's C_UNIT
set channel [open [file join [file dirname [info script]] corners.json]]
set corner_table [json::json2dict [read $channel]]
close $channel

foreach corner [dict keys $corner_table] {
  set entry [dict get $corner_table $corner]
  set signoff_corner($corner) [dict get $entry signoff]
  set cap_factor($corner)     [dict get $entry cap_factor]
  set corner_libs($corner)    [list $platform_dir/lib/[dict get $entry cells]]
  foreach macro $macro_names {
    lappend corner_libs($corner) $sram_dir/lib/${macro}_[dict get $entry macros].lib
  }
}
