# ==========================================================================
# trakai_rla.toml  sign-off configuration of trakai_rla
# ==========================================================================

include = "signoff/trakai_rla.limits.toml"
design  = "design.json"

# cfg_clk is clk divided by two at the chip's divider, phase-aligned
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/trakai_rla/synth/trakai_rla.v"
def   = "build/trakai_rla/final/trakai_rla.def"
gds   = "build/trakai_rla/final/trakai_rla.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/trakai_rla.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/trakai_rla.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "capture"
sdc  = ["constraints/trakai_rla.sdc"]
vars = { MODE = "capture" }

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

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
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
