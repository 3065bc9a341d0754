# ----------------------------------------------------------------------------
# place.tcl    Global placement, scan chains, repair, legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
read_stage floorplan
set out_dir $build_dir/place
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers 0.3

global_placement -timing_driven -routability_driven -density 0.55

# ----------------------------------------------------------------------------
# Scan chains and port buffers
# ----------------------------------------------------------------------------

source $flow_dir/scan.tcl
buffer_ports

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 20 -format full \
  > $out_dir/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full \
  > $out_dir/hold_paths.rpt

write_stage place

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------

# Global routing here only judges the placement; the database is already
# written, and the adjustments are the ones that routing will use.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width 2000 $out_dir/$design.png
