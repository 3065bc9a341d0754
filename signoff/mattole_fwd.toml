# ----------------------------------------------------------------------------
# mattole_fwd.toml    Sign-off configuration of the forwarding switch
# ----------------------------------------------------------------------------

include = "signoff/mattole_fwd.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/mattole_fwd/synth/mattole_fwd.v"
odb   = "build/mattole_fwd/final/mattole_fwd.odb"
gds   = "build/mattole_fwd/final/mattole_fwd.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/mattole_fwd.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mattole_fwd.shift.sdc"]
