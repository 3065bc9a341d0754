# ----------------------------------------------------------------------------
# finish.tcl    Metal fill, final views and GDS
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
read_stage eco
set out_dir $build_dir/final
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Last routing faults
# ----------------------------------------------------------------------------

# The ECO's capped detailed route can leave a few faults that later passes
# of the router clear (the routing stage needed 35 passes for its last
# six), so they are routed out here, ahead of fill.
set channel [open $build_dir/eco/drc.rpt]
set faults [regexp -all {violation type:} [read $channel]]
close $channel
if {$faults > 0} {
  utl::info FLW 70 "$faults routing faults left by the ECO, routed again"
  detailed_route -output_drc $out_dir/drc.rpt -verbose 1
  check_antennas -report_file $out_dir/antenna.rpt
}

# ----------------------------------------------------------------------------
# Instance names
# ----------------------------------------------------------------------------

# A written netlist cannot declare a cell and a wire of one name. The
# branch buffers that the clock stage adds to wide tree nets carry the name
# of their own output net, so such cells are renamed here.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename "${name}_buffer"
    incr renamed
  }
}
utl::info FLW 71 "$renamed cells renamed apart from nets of their name"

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
