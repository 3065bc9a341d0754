# ----------------------------------------------------------------------------
# pdn.tcl    Rails, macro straps and top straps
# ----------------------------------------------------------------------------

# Supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# About 75 mW in all (each FIFO macro takes some 9 mW at one access per
# cycle) gives 62 mA per rail. With TopMetal1 straps 151.2 um apart, a
# Metal1 rail under four times the mean current density drops about 0.2 mV
# and its via stack 0.6 mV, far inside the 36 mV of 3%, so the pitch is set
# by the routing tracks that each stack takes.
define_pdn_grid -name core -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 151.2 \
  -spacing 73.4 -offset 37.8 -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, VDD! in
# the lower third and VDDARRAY! above it. Metal5 straps 8 um apart cross
# both and are joined to the TopMetal1 straps overhead.
define_pdn_grid -name sram -macro -cells $macro_names \
  -grid_over_boundary -halo {5.04 5.04 5.04 5.04}

add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 16 -spacing 6.2 \
  -offset 4

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
