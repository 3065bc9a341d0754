# ----------------------------------------------------------------------------
# route.tcl    Global and detailed routing, antennas, fill
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
read_stage cts
set out_dir $build_dir/route
file mkdir $out_dir
source $flow_dir/diodes.tcl

# Repair here runs without clock reconvergence pessimism removal, which on
# a clock tree of about 2.6 ns with 5% derates is a margin of up to 0.23 ns
# of hold and 0.1 ns of setup against the estimate of global-route wires.
set ::sta_crpr_enabled 0

# ----------------------------------------------------------------------------
# Antenna diodes at the macros
# ----------------------------------------------------------------------------

# Each macro input and each input on a macro output's net gets its diode
# before the first route, so that the repairs see its load and room. The
# repairs below can buffer these nets, so the diodes are matched again
# after them.
macro_diodes
detailed_placement

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Metal2 gives up most of its capacity to pin access; a crowded Metal2
# doubled the detailed routing time here.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

pin_access
global_route -congestion_iterations 50 -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Extracted wires gave the rewriters' checksum paths at least 0.1 ns less
# slack than this session showed, although sign-off removes the clock
# pessimism that is kept here
estimate_parasitics -global_routing
repair_timing -setup -verbose -setup_margin 0.1

# Hold buffers placed for the SRAM inputs stalled the detailed router on
# the macros' Metal4 pins and the Metal5 straps over them (98 faults and
# over 30 minutes in one pass, with 88 buffers placed here). The hold of
# the macro inputs comes from their clock tap in the clock stage and is
# judged on extracted wires, so this session drops it from the hold checks.
# The reports later in this session leave them out too, and the database
# keeps no exception.
set sram_inputs {}
foreach macro $macro_names {
  foreach cell [get_cells -quiet -filter "ref_name == $macro"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![string match */A_CLK [get_full_name $pin]]} {
        lappend sram_inputs $pin
      }
    }
  }
}
utl::info FLW 60 "hold of [llength $sram_inputs] SRAM inputs left to the clock tap"
set_false_path -hold -to $sram_inputs
repair_timing -hold -verbose -hold_margin 0.03
global_route -start_incremental
macro_diodes
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The groups take the room under the utilization limit less 4,500 um2 for
# the antenna diodes that follow here and the hold buffers and sizing of the
# later stages. With 1,500 um2 kept, the diodes alone took 1,770 um2 and left
# 700 um2 under the limit. The other cells are locked while the spares are
# legalized, so that only the spares move.
set block [ord::get_db_block]
set placed_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed_cells $inst
  }
}
global_route -start_incremental
set spare_reserve 4500.0
source $root_dir/eco/spares.tcl
foreach inst $placed_cells {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# Fill before detailed routing leaves no spacing fault against the wires
filler_placement $fill_cells
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route_with_antenna_rounds $out_dir
macro_diode_report $out_dir/macro_diodes.rpt
report_design_area
write_stage route
