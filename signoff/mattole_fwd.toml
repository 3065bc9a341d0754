# ----------------------------------------------------------------------------
# mattole_fwd.toml    Sign-off configuration of the forwarding switch
# ----------------------------------------------------------------------------

include  = ["signoff/mattole_fwd.limits.toml", "signoff/mattole_fwd.common.toml",
            "signoff/mattole_fwd.power.toml"]
design   = "design.json"
patience = 4

# Release 2.0 database, as the flow's final stage writes it
[files]
synth = "build/mattole_fwd/synth/mattole_fwd.v"
odb   = "build/mattole_fwd/final/mattole_fwd.odb"
gds   = "build/mattole_fwd/final/mattole_fwd.gds"

# Power is judged at the defaults, as in release 1.2: the typical corner
# in func mode over the whole workload run, with no window

# ----------------------------------------------------------------------------
# Goals of the release
# ----------------------------------------------------------------------------

# Clock gating is the reason for the release: 120.18 mW in release 1.2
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
