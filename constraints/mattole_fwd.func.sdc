# ----------------------------------------------------------------------------
# mattole_fwd.func.sdc    Functional mode constraints of the switch
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 7.5  [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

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

# The flow may set ::test_controls_free so that shift paths are timed, and
# hold-repaired, at the functional clock. Sign-off never sets it.
set test_controls_free [expr {[info exists ::test_controls_free] && $::test_controls_free}]
if {!$test_controls_free} {
  # test_mode is tied low in operation: reset synchronizers and clock gates work normally
  set_case_analysis 0 [get_ports test_mode]
  # scan_en is low outside shift, so every scan flop takes its functional input
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

# Upstream and downstream links
set link_in  [get_ports -filter "direction == input"  {up_rx_* dn_tx_*}]
set link_out [get_ports -filter "direction == output" {up_rx_* dn_tx_*}]
set_input_delay  {*}$core_clock -max 3.0 $link_in
set_input_delay  {*}$core_clock -min 0.0 $link_in
set_output_delay {*}$core_clock -max 3.4 $link_out
set_output_delay {*}$core_clock -min 0.0 $link_out

# Bypass leg
set bypass_in  [get_ports -filter "direction == input"  {byp_rx_* byp_tx_*}]
set bypass_out [get_ports -filter "direction == output" {byp_rx_* byp_tx_*}]
set_input_delay  {*}$core_clock -max 3.4 $bypass_in
set_input_delay  {*}$core_clock -min 0.0 $bypass_in
set_output_delay {*}$core_clock -max 3.4 $bypass_out
set_output_delay {*}$core_clock -min 0.0 $bypass_out

# Local video bridge
set local_in  [get_ports -filter "direction == input"  {loc_rx_* loc_tx_*}]
set local_out [get_ports -filter "direction == output" {loc_rx_* loc_tx_*}]
set_input_delay  {*}$core_clock -max 3.8 $local_in
set_input_delay  {*}$core_clock -min 0.0 $local_in
set_output_delay {*}$core_clock -max 3.8 $local_out
set_output_delay {*}$core_clock -min 0.0 $local_out

# APB
set apb_in  [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_out [get_ports {prdata* pready pslverr}]
set_input_delay  {*}$apb_clock -max 8.0 $apb_in
set_input_delay  {*}$apb_clock -min 0.0 $apb_in
set_output_delay {*}$apb_clock -max 8.0 $apb_out
set_output_delay {*}$apb_clock -min 0.0 $apb_out

# Test controls left free for the flow
if {$test_controls_free} {
  set_input_delay {*}$core_clock -max 3.8 [get_ports {test_mode scan_en}]
  set_input_delay {*}$core_clock -min 0.0 [get_ports {test_mode scan_en}]
}

# Scan chains 0 to 7 on clk, chain 8 on pclk. The last register of a chain
# is a functional one, so scan_out is timed here too.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_clock -max 3.8 $core_scan_in
set_input_delay  {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 3.8 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay  {*}$apb_clock  -max 8.0 [get_ports {scan_in[8]}]
set_input_delay  {*}$apb_clock  -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock  -max 8.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock  -min 0.0 [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n asserts at any time and is released through the clk reset
# synchronizers, so its wire is bounded to one clk period
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
# rst_n also resets the crossing's request through u_xing_preset and reaches
# the APB slave as data through u_core_seen, both in pclk, bounded to one
# pclk period
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks pclk]
# An asynchronous reset pin has no hold relation to either clock
set_false_path -hold -from [get_ports rst_n]

# presetn resets the APB slave and both crossing halves through the pclk
# synchronizers, bounded to one pclk period
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks pclk]
# presetn reaches the clk synchronizer of the crossing's core half, bounded
# to one clk period
set_max_delay 7.5 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk]
# An asynchronous reset pin has no hold relation to either clock
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# APB crossing
# ----------------------------------------------------------------------------

# pclk to clk: the request enters a two-flop synchronizer and the address and
# write data stay stable until it is acknowledged, so one clk period bounds
# the skew between them
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The two clocks are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# clk to pclk: the acknowledge, the core reset state and the read data held
# under the acknowledge, bounded to one pclk period
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The two clocks are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
