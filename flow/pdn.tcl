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

# The routed block of run 05 drew 125 mW in the workload run (typical
# corner) and dropped 0.24% on each rail with straps of a net 151.2 um
# apart. The pitch is therefore set by the routing tracks that each via
# stack takes, not by the drop.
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
