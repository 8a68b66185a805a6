# ==========================================================================
# mie.toml
# Sign-off configuration of the memory integrity engine
# ==========================================================================

include = "signoff/mie.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/synth/mie_synth.v"
odb   = "build/flow/final/mie_final.odb"
gds   = "build/flow/final/mie_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mie_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mie_shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into chains after placement"
