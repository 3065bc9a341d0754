# ----------------------------------------------------------------------------
# mattole_fwd_slow_power.toml    Workload power and drop at the slow corner
# ----------------------------------------------------------------------------

# Run with --only power,ir on the release database. The drop of the
# sign-off is judged at the typical corner; this case gives the chip the
# same workload at 1.08 V and 125 C, fed at the same crossings.
include  = ["signoff/mattole_fwd.limits.toml", "signoff/mattole_fwd.common.toml",
            "signoff/mattole_fwd.power.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/mattole_fwd/synth/mattole_fwd.v"
odb   = "build/mattole_fwd/final/mattole_fwd.odb"
gds   = "build/mattole_fwd/final/mattole_fwd.gds"

[power]
corner = "slow_1p08V_125C"
