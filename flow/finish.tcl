# ----------------------------------------------------------------------------
# finish.tcl    Metal fill, final views and GDS
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
read_stage margin
set out_dir $build_dir/final
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------

density_fill -rules [write_fill_rules $out_dir/fill.json]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_stage final
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The density fill of flow/fill.py is added to this GDS by the next step
write_layout_gds $out_dir/$design.def $out_dir/$design.unfilled.gds
