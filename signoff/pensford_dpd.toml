# ------------------------------------------------------------------
# pensford_dpd.toml : sign-off configuration of the block
# ------------------------------------------------------------------
include = "signoff/pensford_dpd.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/pensford_dpd.v"
def   = "build/pnr/6_final.def"
gds   = "build/pnr/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]
