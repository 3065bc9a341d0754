# ----------------------------------------------------------------------------
# mattole_fwd.shift.sdc    Scan shift mode constraints of the switch
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_max_fanout 8 [current_design]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# 20 fF, in the Liberty's unit of pF
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# test_mode is high in shift: resets come straight from the pins and clock
# gates are held open
set_case_analysis 1 [get_ports test_mode]
# scan_en is high throughout shift, so every scan flop takes its chain input
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

# Scan chains 0 to 7 on clk, chain 8 on pclk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_clock -max 10.0 $core_scan_in
set_input_delay  {*}$core_clock -min 0.0  $core_scan_in
set_output_delay {*}$core_clock -max 10.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0  $core_scan_out
set_input_delay  {*}$apb_clock  -max 10.0 [get_ports {scan_in[8]}]
set_input_delay  {*}$apb_clock  -min 0.0  [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock  -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock  -min 0.0  [get_ports {scan_out[8]}]

# Link and bridge pins still toggle during shift and reach the memories
set link_in  [get_ports -filter "direction == input"  {up_rx_* dn_tx_* byp_rx_* byp_tx_* loc_rx_* loc_tx_*}]
set link_out [get_ports -filter "direction == output" {up_rx_* dn_tx_* byp_rx_* byp_tx_* loc_rx_* loc_tx_*}]
set_input_delay  {*}$core_clock -max 10.0 $link_in
set_input_delay  {*}$core_clock -min 0.0  $link_in
set_output_delay {*}$core_clock -max 10.0 $link_out
set_output_delay {*}$core_clock -min 0.0  $link_out

# APB
set apb_in  [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_out [get_ports {prdata* pready pslverr}]
set_input_delay  {*}$apb_clock -max 10.0 $apb_in
set_input_delay  {*}$apb_clock -min 0.0  $apb_in
set_output_delay {*}$apb_clock -max 10.0 $apb_out
set_output_delay {*}$apb_clock -min 0.0  $apb_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# In shift rst_n bypasses its synchronizers and reaches every clk register's
# reset directly; the tester holds it high, so one period bounds it
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
# rst_n reaches the crossing's request the same way, and u_core_seen as data
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks pclk]
# An asynchronous reset pin has no hold relation to either clock
set_false_path -hold -from [get_ports rst_n]

# presetn bypasses its synchronizers in shift and reaches every pclk
# register's reset directly, bounded to one period
set_max_delay 40.0 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks pclk]
# presetn reaches the clk synchronizer of the crossing's core half
set_max_delay 40.0 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk]
# An asynchronous reset pin has no hold relation to either clock
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# APB crossing
# ----------------------------------------------------------------------------

# The tester runs the two scan clocks independently, so paths between the
# domains keep the functional treatment: one period, no hold
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between independent clocks means nothing
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# clk to pclk, bounded to one period like the reverse direction
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold between independent clocks means nothing
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
