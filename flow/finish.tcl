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
# Port names
# ----------------------------------------------------------------------------

# Synthesis splits each bus port into bits with escaped names (paddr\[0\]).
# Named as plain bus bits (paddr[0]), they are read back as the RTL's bus
# ports, which the gate-level simulation and the integrating level expect.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(\w+)\\\[(\d+)\\\]$} $name -> base bit]} {
    set net [$bterm getNet]
    $bterm rename "$base\[$bit\]"
    if {$net ne "NULL" && [$net getName] eq $name} {
      $net rename "$base\[$bit\]"
    }
    incr renamed
  }
}
utl::info FLW 50 "$renamed bus port bits renamed"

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
