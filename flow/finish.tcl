# ----------------------------------------------------------------------------
# finish.tcl    Metal fill, final views and GDS
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
# The time-out ECO runs this stage on its own database and folder
set from_stage margin
set to_stage   final
if {[info exists ::env(FINISH_FROM)]} {
  set from_stage $::env(FINISH_FROM)
  set to_stage   $::env(FINISH_TO)
}
read_stage $from_stage
set out_dir $build_dir/$to_stage
file mkdir $out_dir

# Every macro input, and every input on a macro output's net, has its own
# antenna diode beside it (flow/diodes.tcl)
source $flow_dir/diodes.tcl
set bare [macro_diode_report $out_dir/macro_diodes.rpt]
if {$bare > 0} {
  utl::error FLW 173 "$bare macro antenna targets without a diode; see $out_dir/macro_diodes.rpt"
}

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------

density_fill -rules [write_fill_rules $out_dir/fill.json]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_stage $to_stage
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The density fill of flow/fill.py is added to this GDS by the next step
write_layout_gds $out_dir/$design.def $out_dir/$design.unfilled.gds
