# ----------------------------------------------------------------------------
# mattole_fwd_eco2.toml    Sign-off of the setup-margin ECO
# ----------------------------------------------------------------------------

# The supply grid is that of release 1.1, so are its feed points
include  = ["signoff/mattole_fwd.limits.toml", "signoff/mattole_fwd.common.toml",
            "signoff/mattole_fwd_eco1.power.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/mattole_fwd/synth/mattole_fwd.v"
odb   = "build/mattole_fwd/eco2/mattole_fwd.odb"
gds   = "build/mattole_fwd/eco2/mattole_fwd.gds"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

# Drivers are resized in place, each growing into the fill beside it
[frozen]
start  = "build/mattole_fwd/eco1/mattole_fwd.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# Setup margin for the capacitance of the block's own fill, which the
# extraction does not see, at every corner in both modes
[[goal]]
figure = "setup_slack_ns"
min    = 0.050

[[goal]]
figure = "hold_slack_ns"
min    = 0.020
