# ----------------------------------------------------------------------------
# mattole_fwd_timeout.toml    Sign-off of release 2.1, the time-out ECO
# ----------------------------------------------------------------------------

include  = ["signoff/mattole_fwd.limits.toml", "signoff/mattole_fwd.common.toml",
            "signoff/mattole_fwd.power.toml"]
design   = "design.json"
patience = 4

# The release 2.1 RTL synthesized as a whole is the reference of the
# equivalence check; the layout is the ECO's final database
[files]
synth = "build/mattole_fwd/synth/mattole_fwd.v"
odb   = "build/mattole_fwd/timeout_final/mattole_fwd.odb"
gds   = "build/mattole_fwd/timeout_final/mattole_fwd.gds"

# ----------------------------------------------------------------------------
# Start of the ECO
# ----------------------------------------------------------------------------

# The release 2.0 database, rebuilt from its own commit into this build.
# No start cell is replaced, moved or removed, so no exception is listed:
# every change enters at a register input or a clock gate enable through
# new cells. The fill cells are taken out for the new cells and drawn again
# in the sites left over, which the check does not count as a change (an
# exception for them matched nothing in a development build).
[frozen]
start  = "build/release_2_0/build/mattole_fwd/final/mattole_fwd.odb"
keep   = ["placement", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Goals of the release
# ----------------------------------------------------------------------------

# Power keeps release 2.0's basis (typical corner, func mode, whole workload
# run): the time-out's registers must not take back what the gating saved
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
