# ----------------------------------------------------------------------------
# floorplan.tcl    Core, macros, pins, scan flops and power grid
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $build_dir/synth/$design.v
link_design $design
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# The mapper's buffers are rebuilt from placed wires
remove_buffers

# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------

# Cell area as it will stand after the clock tree and hold repair: the
# netlist with its flops in their scan versions, times the growth through
# tie cells, repair buffers, clock trees, hold buffers and ECO cells. Run 05
# measured 1.263 (918,020 um2 of scan-version cells at the floorplan became
# 1,159,804 um2 routed); 0.002 more is kept for the buffers under the gated
# clocks and the ECO's slew repair. The core holds cells and macros at 52%,
# at 1.6:1, and is never smaller than the 2,160 x 1,355 um that the macro
# arrangement needs. Its height is the nearest whole row and its width the
# whole sites that reach the area, so that the die stays within the
# specification's outline of 3.68 mm2.
set db         [ord::get_db]
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight])}]
    continue
  }
  set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set dbu2       [expr {pow([[$db getTech] getDbUnitsPerMicron], 2)}]
set growth     1.265
set cell_area  [expr {$cell_area / $dbu2 * $growth}]
set macro_area [expr {$macro_area / $dbu2}]
set core_area  [expr {($cell_area + $macro_area) / 0.52}]

# Sizes are whole sites and rows; the margins too, so that cells stay on
# the Metal1 and Metal2 tracks.
set site_w     0.48
set row_h      3.78
set rows       [expr {max(int(round(sqrt($core_area / 1.6) / $row_h)), int(ceil(1355.0 / $row_h)))}]
set core_h     [expr {$rows * $row_h}]
set sites      [expr {max(int(ceil($core_area / $core_h / $site_w)), int(ceil(2160.0 / $site_w)))}]
set core_w     [expr {$sites * $site_w}]
set margin_x   [expr {20 * $site_w}]
set margin_y   [expr {3 * $row_h}]
set die_w      [expr {$core_w + 2 * $margin_x}]
set die_h      [expr {$core_h + 2 * $margin_y}]
utl::info FLW 3 [format "cells %.0f um2 with growth, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_w $core_h]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# A macro that the RTL does not hold yet is reported and left out
proc find_macro {master pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] > 1} {
    utl::error FLW 1 "[llength $found] instances of $master match $pattern"
  }
  if {![llength $found]} {
    utl::warn FLW 2 "no instance of $master matches $pattern"
    return NULL
  }
  return [lindex $found 0]
}

# Each macro sits with its pins down, over a register channel of 77.78 um
# that opens into the street. Levels are counted from the north edge in
# steps of 52 rows.
set macro_h     118.78
set level_rows  52
set top_row     [expr {int(($core_h - $macro_h) / $row_h)}]

set macro_plan {
  {fifo   {g_ingress\[0\].u_fifo.*low*}   west   0}
  {fifo   {g_ingress\[0\].u_fifo.*high*}  west   1}
  {fifo   {g_ingress\[2\].u_fifo.*low*}   west   2}
  {table  {g_ingress\[0\].u_lookup.*}     west   3}
  {fifo   {g_ingress\[1\].u_fifo.*low*}   east   0}
  {fifo   {g_ingress\[1\].u_fifo.*high*}  east   1}
  {fifo   {g_ingress\[2\].u_fifo.*high*}  east   2}
  {table  {g_ingress\[1\].u_lookup.*}     east   3}
  {table  {g_ingress\[2\].u_lookup.*}     street 0}
}

foreach entry $macro_plan {
  lassign $entry kind pattern column level
  set master [expr {$kind eq "fifo" ? $fifo_macro : $table_macro}]
  set inst   [find_macro $master $pattern]
  if {$inst eq "NULL"} {
    continue
  }
  set width  [ord::dbu_to_microns [[$inst getMaster] getWidth]]

  switch $column {
    west   { set x 0 }
    east   { set x [expr {$core_w - $width}] }
    street { set x [expr {($core_w - $width) / 2}] }
  }
  set y [expr {($top_row - $level * $level_rows) * $row_h}]

  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [expr {$margin_x + $x}] [expr {$margin_y + $y}]]
}

# Rows stop 5.04 um short of every macro, which keeps cells off the pin
# edge and leaves room for the supply vias.
cut_rows -halo_width_x 5.04 -halo_width_y 5.04

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The team's pin order lists the south edge west to east and the west edge
# south to north. Pins are spread evenly on the tracks of each edge, the
# west ones over the height of the south band.
set order_file $build_dir/floorplan/pin_order.txt
file mkdir [file dirname $order_file]
exec python3 $root_dir/scripts/pin_order.py --out $order_file

set channel [open $order_file]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2 && ![string match #* $line]} {
    lassign $line edge pin
    lappend edge_pins($edge) $pin
  }
}
close $channel

set first [expr {$margin_x + 4.8}]
set step  [expr {($core_w - 9.6) / ([llength $edge_pins(south)] - 1)}]
set index 0
foreach pin $edge_pins(south) {
  set x [expr {round(($first + $index * $step) / 0.48) * 0.48}]
  place_pin -pin_name $pin -layer $pin_layer_v -location [list $x 0] \
    -pin_size {0.2 1.0} -force_to_die_boundary
  incr index
}

set first [expr {$margin_y + 20.0}]
set step  [expr {540.0 / ([llength $edge_pins(west)] - 1)}]
set index 0
foreach pin $edge_pins(west) {
  set y [expr {round(($first + $index * $step) / 0.42) * 0.42}]
  place_pin -pin_name $pin -layer $pin_layer_h -location [list 0 $y] \
    -pin_size {1.0 0.2} -force_to_die_boundary
  incr index
}

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The scan flops go in before the power grid, which makes scan_replace
# crash on this kit. Chains are stitched after global placement.
scan_replace

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source $flow_dir/pdn.tcl

report_design_area
write_stage floorplan
