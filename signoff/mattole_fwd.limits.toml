# ----------------------------------------------------------------------------
# mattole_fwd.limits.toml    Sign-off limits of the forwarding switch
# ----------------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling at twice the estimated 32,000 placed instances
cells = 64000

# The block's share of the 3% static drop per rail, from the chip's
# TopMetal2 crossings to the cells; the chip keeps 2% from its pads
[limits]
ir_drop_pct = 1

[routing]
top_layer = "TopMetal1"

# No density deck here: the kit's deck judges a die, and its TopMetal2
# minimum is met by the chip's straps and fill over the block

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["up_rx_*", "dn_tx_*"]
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = ["byp_rx_*", "byp_tx_*"]
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = ["loc_rx_*", "loc_tx_*"]
modes     = ["func"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes     = ["func"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Lowest egress port in the sustained workload, flits per 1,000 core cycles
[[goal]]
figure = "bench_flits_per_kcycle"
min    = 495

# Uncontended ingress-to-egress latency, core cycles
[[goal]]
figure = "bench_latency_cycles"
max    = 14

# Outline from RTL freeze: a 1.6:1 core at 52% utilization of the frozen
# design's cells and macros (1,867,353 um2 after clock tree and hold
# repair), with a ring of about 10 um on each side
[[goal]]
figure = "die_area_um2"
max    = 3680000
