# ----------------------------------------------------------------------------
# sgpm.toml : sign-off configuration of the SGPM search engine
# ----------------------------------------------------------------------------

include = "signoff/sgpm.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/sgpm.v"
def   = "build/layout/6_final.def"
gds   = "build/layout/6_final.gds"

# ============================================================================
# Macros
# ============================================================================

# The kit's models of both memories do not match their LEF pins.
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/sgpm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sgpm_shift.sdc"]
