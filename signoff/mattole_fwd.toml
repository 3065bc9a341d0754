# ----------------------------------------------------------------------------
# mattole_fwd.toml    Sign-off configuration of the forwarding switch
# ----------------------------------------------------------------------------

include  = ["signoff/mattole_fwd.limits.toml", "signoff/mattole_fwd.common.toml",
            "signoff/mattole_fwd.power.toml"]
design   = "design.json"
patience = 4

# The flow's final database
[files]
synth = "build/mattole_fwd/synth/mattole_fwd.v"
odb   = "build/mattole_fwd/final/mattole_fwd.odb"
gds   = "build/mattole_fwd/final/mattole_fwd.gds"

# Power is judged at the defaults: the typical corner in func mode over the
# whole workload run, with no window

# ----------------------------------------------------------------------------
# Goals of the release
# ----------------------------------------------------------------------------

# The gated clocks of release 2.0 brought the block under this bound
[[goal]]
figure = "power_mw"
max    = 100

# Margin for the capacitance of the block's own fill, which the sign-off
# extraction does not see, at every corner in both modes
[[goal]]
figure = "setup_slack_ns"
min    = 0.050

# Hold margin that the block keeps for the chip's flat timing, at every
# corner in both modes
[[goal]]
figure = "hold_slack_ns"
min    = 0.020
