# ----------------------------------------------------------------------------
# gplace.tcl    Capture registers, global placement, scan chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
read_stage floorplan
set out_dir $build_dir/gplace
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Capture registers
# ----------------------------------------------------------------------------

# Each macro output bit is taken by one flop within 50 um of its pin. The
# flops are set in the first two rows under the keep-out, below their own
# pins, and held there through global placement so that the logic they feed
# is drawn toward them. No buffer may enter these nets.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set row_h  [ord::microns_to_dbu 3.78]
set site_w [ord::microns_to_dbu 0.48]
set keep   [ord::microns_to_dbu 5.04]
set captured {}

foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ni $macro_names} {
    continue
  }
  set bottom [[$macro getBBox] yMin]
  set row [expr {($bottom - $keep - [$core yMin]) / $row_h - 1}]
  set parity 0
  foreach pin [lsort -command {apply {{a b} {
      expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [$macro getITerms]] {
    set net [$pin getNet]
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set flop {}
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend flop [$load getInst]
      }
    }
    if {[llength $flop] != 1} {
      utl::warn FLW 30 "[$net getName] has [llength $flop] capture flops"
      continue
    }
    set flop  [lindex $flop 0]
    set box   [$pin getBBox]
    set width [[$flop getMaster] getWidth]
    set x [expr {([$box xMin] + [$box xMax] - $width) / 2}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_w * $site_w}]
    set y [expr {[$core yMin] + ($row - $parity) * $row_h}]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    lappend captured $flop
    set_dont_touch [get_nets [$net getName]]
    set parity [expr {1 - $parity}]
  }
}
utl::info FLW 31 "[llength $captured] capture flops set under their macros"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers 0.3

global_placement -timing_driven -routability_driven -density 0.55
foreach flop $captured {
  $flop setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan chains and port buffers
# ----------------------------------------------------------------------------

source $flow_dir/scan.tcl
buffer_ports

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
write_stage gplace
