# ==========================================================================
# trakai_rla_eco.toml  sign-off configuration of the revision 2 ECO
# ==========================================================================

# The design is the patched copy of the sources that make eco-source
# writes, with its paths taken from the project root.
include = "signoff/trakai_rla.limits.toml"
design  = "build/eco2/design.json"

# cfg_clk is clk divided by two at the chip's divider, phase-aligned
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/eco2/synth/trakai_rla.v"
# def and gds of the metal-only layout, from the layout ECO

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
reason = "flops become scan flops after the floorplan, and the eight chains are stitched by location after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the clk tree to the cfg_clk tree, clocked by the launching flop's clock"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "the configuration slave decodes 32-bit words and ignores address bits 1:0, as the interface specification states"

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

# [frozen] against the 1.1 layout, and the bump sources of [power], from the layout ECO
