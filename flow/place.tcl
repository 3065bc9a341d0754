# ----------------------------------------------------------------------------
# place.tcl    Repair and legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
read_stage gplace
set out_dir $build_dir/place
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1 -verbose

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
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 200 \
  -format end > $out_dir/setup_endpoints.rpt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 \
  -fields {fanout cap slew} > $out_dir/setup_paths.rpt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 20 \
  -fields {fanout cap slew} > $out_dir/hold_paths.rpt

write_stage place

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------

# Global routing here only judges the placement; the database is already
# written, and the adjustments are the ones that routing will use.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -allow_congestion -verbose -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
