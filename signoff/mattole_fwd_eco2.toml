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

# Drivers are resized, each growing into the fill beside it. The cells
# below slide left by up to their growth into that fill, their new outline
# covering the old one; they are those of eco/setup_margin.changes whose
# place differs from the start's.
[frozen]
start  = "build/mattole_fwd/eco1/mattole_fwd.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
except = ["_100930_", "_108809_", "_118750_", "_134689_", "_138050_", "_150147_",
          "_150462_", "_150676_", "_164893_", "_165052_", "_165121_", "_186507_",
          "place20887", "place21408", "place21530", "place25506", "place25538"]
reason = "with the fill's capacitance included, resizing in place left slow-corner setup at -0.023 ns in the search, and these 17 logic cells have fill only to their left; each moves 0.48 to 1.92 um left within its own row"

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
