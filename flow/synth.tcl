# ----------------------------------------------------------------------------
# synth.tcl    Flat synthesis onto the approved cells
# ----------------------------------------------------------------------------

yosys -import
source [file join [file dirname [info script]] setup.tcl]
package require json

# The ECO's patch netlist is mapped by this script as well, with its own
# top, sources and folder
set top     $design
set out_dir $build_dir/synth
if {[info exists ::env(SYNTH_TOP)]} {
  set top     $::env(SYNTH_TOP)
  set out_dir [file normalize $::env(SYNTH_OUT)]
}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

set channel [open $root_dir/design.json]
set description [json::json2dict [read $channel]]
close $channel

set files [dict get $description files]
if {[info exists ::env(SYNTH_FILES)]} {
  set files $::env(SYNTH_FILES)
}
set sources {}
foreach file $files {
  lappend sources $root_dir/$file
}

foreach lib $corner_libs(slow) {
  read_liberty -lib $lib
}

set parameters {}
if {[info exists ::env(EGRESS_DEPTH)] && $::env(EGRESS_DEPTH) ne ""} {
  lappend parameters -G EGRESS_DEPTH=$::env(EGRESS_DEPTH)
}
read_slang --top $top --ignore-assertions {*}$parameters {*}$sources
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Carries are mapped to a parallel prefix, so that counters and comparators
# do not become ripple chains. State machines keep their RTL encoding, so
# that every register keeps its RTL name.
synth -top $top -flatten -noabc -nofsm -extra-map +/choices/kogge-stone.v
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}

dfflibmap -liberty $corner_cells(slow) {*}$dont_use
opt

set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel

# A delay-mapped netlist with gate sizing timed best here; the buffers that
# it adds are removed at the floorplan and rebuilt after placement.
setundef -zero
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
if {[info exists ::env(SYNTH_ABC)]} {
  set abc_script $::env(SYNTH_ABC)
}
abc -D 7500 -constr $constraints -liberty $corner_cells(slow) {*}$dont_use -script $abc_script

# ----------------------------------------------------------------------------
# Names and ties
# ----------------------------------------------------------------------------

# Internal buses are split into bits so that every register takes the name
# of its own bit; ports stay buses, as in the RTL
splitnets -format {[]}
opt_clean -purge
yosys rename -wire -suffix _reg t:sg13g2_*df*
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $out_dir/check.rpt check -mapped
set liberty {}
foreach lib $corner_libs(slow) {
  lappend liberty -liberty $lib
}
tee -o $out_dir/cells.rpt stat {*}$liberty

# The mapper's buffers are removed at the floorplan, so logic is counted
# without them
tee -o $out_dir/logic_cells.rpt stat {*}$liberty t:* t:sg13g2_buf_* %d
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
if {$top ne $design} {
  write_json $out_dir/$top.json
}
