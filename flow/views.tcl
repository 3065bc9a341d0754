# ----------------------------------------------------------------------------
# views.tcl    Hand-off views of the routed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set out_dir $build_dir/views
file mkdir $out_dir

# One corner a session: with both loaded, a fast-corner model takes the
# slow corner's clock-to-output and hides hold misses at the top.
set_thread_count $threads
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $build_dir/final/$design.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The integrating level drives the block's inputs with its own cells, so
# the driver of the sign-off constraints is left out of the model's arcs
set sdc_text [read [set channel [open $root_dir/constraints/$design.$mode.sdc]]]
close $channel
set sdc_copy $out_dir/$design.$mode.$corner.in.sdc
set channel [open $sdc_copy w]
foreach line [split $sdc_text \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $channel $line
  }
}
close $channel

set ::clock_tree_built 1
read_sdc $sdc_copy

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set spef_file $out_dir/$design.spef
if {$corner eq "slow" && $mode eq "func"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
} else {
  read_spef $spef_file
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
}

if {$corner eq "slow"} {
  write_sdc -no_timestamp $out_dir/$design.$mode.sdc
}

if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  write_verilog $out_dir/$design.v
  write_verilog -include_pwr_gnd $out_dir/$design.pg.v
  file copy -force $build_dir/final/$design.gds $out_dir/$design.gds
}
