# ----------------------------------------------------------------------------
# finish.tcl    Metal fill, final views and GDS
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
read_stage eco
set out_dir $build_dir/final
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------

# The kit's fill rules also cover TopMetal2, which belongs to the chip, so a
# run-time copy leaves that layer out
set fill_rules $out_dir/fill.json
exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
del rules["layers"]["TopMetal2"]
json.dump(rules, open(sys.argv[2], "w"), indent=2)
} $platform_dir/fill.json $fill_rules
density_fill -rules $fill_rules

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_stage final
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The cell and macro layouts are merged into the DEF by KLayout, with every
# LEF named by its full path.
exec klayout -zz -r $flow_dir/gds.py \
  -rd design=$design \
  -rd def_file=$out_dir/$design.def \
  -rd gds_file=$out_dir/$design.gds \
  -rd tech_file=$platform_dir/sg13g2.lyt \
  -rd map_file=$platform_dir/sg13g2.map \
  -rd lef_files=[join [concat $tech_lef $cell_lef $macro_lefs] ,] \
  -rd layouts=[join [concat $cell_gds $macro_gds] ,] >@ stdout 2>@ stderr
