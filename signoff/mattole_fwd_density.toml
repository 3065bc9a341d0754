# ----------------------------------------------------------------------------
# mattole_fwd_density.toml    Density of the final layout
# ----------------------------------------------------------------------------

# The block owns the fill of Activ and Metal1 to Metal5, so the kit's
# density rules are measured on its GDS, after the fill, in a run of their
# own: make signoff runs it with --only drc after the sign-off. The deck
# judges a die, so its TopMetal2 minimum is read here too; TopMetal2 is
# the chip's layer, and its row stays in signoff/pending.

include  = ["signoff/mattole_fwd.limits.toml", "signoff/mattole_fwd.common.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/mattole_fwd/synth/mattole_fwd.v"
odb   = "build/mattole_fwd/final/mattole_fwd.odb"
gds   = "build/mattole_fwd/final/mattole_fwd.gds"

# The sign-off run has checked the extra rules on the same GDS
[decks]
density     = true
extra_rules = false
