# ----------------------------------------------------------------------------
# image.tcl    Layout pictures of one stage database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(IMAGE_STAGE)
read_db $build_dir/$stage/$design.odb

set die  [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Cells and macros without wires or supply straps
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width 2000 $build_dir/$stage/$design.png

# Cell density
gui::set_heatmap Placement rebuild
gui::set_heatmap Placement ShowLegend 1
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -width 2000 $build_dir/$stage/${design}_density.png

exit
