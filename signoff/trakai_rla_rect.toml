# ==========================================================================
# trakai_rla_rect.toml  sign-off configuration of the rectangular derivative
# ==========================================================================

include = "signoff/trakai_rla_rect.limits.toml"
design  = "design.json"

# cfg_clk is clk divided by two at the chip's divider, phase-aligned
related_clocks = [["clk", "cfg_clk"]]

# The same RTL, synthesized netlist, constraints, modes, macros and scan as
# the 1,150 MHz grade (signoff/trakai_rla_1150.toml); only the layout is the
# derivative's own. A trial layout is judged with -D final=FOLDER.
[vars]
final = "build/trakai_rla_rect/final"

[files]
synth = "build/trakai_rla/synth/trakai_rla.v"
def   = "$final/trakai_rla.def"
gds   = "$final/trakai_rla.gds"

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
# Power
# --------------------------------------------------------------------------

[power]
# The block is fed from the chip's bumps through its M9 straps, on the L's
# pitch: each rail has a 16 um bump on one of its straps every 43.2 um, in
# rows at 25, 75 and 125 um, and each bump meets the strap under it at
# three points. The rectangle takes every bump of the five columns that
# fall on it, in all three rows.
sources.VDD = [
    ["M9", 7.680, 19.0], ["M9", 7.680, 25.0], ["M9", 7.680, 31.0],
    ["M9", 7.680, 69.0], ["M9", 7.680, 75.0], ["M9", 7.680, 81.0],
    ["M9", 7.680, 119.0], ["M9", 7.680, 125.0], ["M9", 7.680, 131.0],
    ["M9", 50.880, 19.0], ["M9", 50.880, 25.0], ["M9", 50.880, 31.0],
    ["M9", 50.880, 69.0], ["M9", 50.880, 75.0], ["M9", 50.880, 81.0],
    ["M9", 50.880, 119.0], ["M9", 50.880, 125.0], ["M9", 50.880, 131.0],
    ["M9", 94.080, 19.0], ["M9", 94.080, 25.0], ["M9", 94.080, 31.0],
    ["M9", 94.080, 69.0], ["M9", 94.080, 75.0], ["M9", 94.080, 81.0],
    ["M9", 94.080, 119.0], ["M9", 94.080, 125.0], ["M9", 94.080, 131.0],
    ["M9", 137.280, 19.0], ["M9", 137.280, 25.0], ["M9", 137.280, 31.0],
    ["M9", 137.280, 69.0], ["M9", 137.280, 75.0], ["M9", 137.280, 81.0],
    ["M9", 137.280, 119.0], ["M9", 137.280, 125.0], ["M9", 137.280, 131.0],
    ["M9", 180.480, 19.0], ["M9", 180.480, 25.0], ["M9", 180.480, 31.0],
    ["M9", 180.480, 69.0], ["M9", 180.480, 75.0], ["M9", 180.480, 81.0],
    ["M9", 180.480, 119.0], ["M9", 180.480, 125.0], ["M9", 180.480, 131.0],
]
sources.VSS = [
    ["M9", 26.680, 19.0], ["M9", 26.680, 25.0], ["M9", 26.680, 31.0],
    ["M9", 26.680, 69.0], ["M9", 26.680, 75.0], ["M9", 26.680, 81.0],
    ["M9", 26.680, 119.0], ["M9", 26.680, 125.0], ["M9", 26.680, 131.0],
    ["M9", 69.880, 19.0], ["M9", 69.880, 25.0], ["M9", 69.880, 31.0],
    ["M9", 69.880, 69.0], ["M9", 69.880, 75.0], ["M9", 69.880, 81.0],
    ["M9", 69.880, 119.0], ["M9", 69.880, 125.0], ["M9", 69.880, 131.0],
    ["M9", 113.080, 19.0], ["M9", 113.080, 25.0], ["M9", 113.080, 31.0],
    ["M9", 113.080, 69.0], ["M9", 113.080, 75.0], ["M9", 113.080, 81.0],
    ["M9", 113.080, 119.0], ["M9", 113.080, 125.0], ["M9", 113.080, 131.0],
    ["M9", 156.280, 19.0], ["M9", 156.280, 25.0], ["M9", 156.280, 31.0],
    ["M9", 156.280, 69.0], ["M9", 156.280, 75.0], ["M9", 156.280, 81.0],
    ["M9", 156.280, 119.0], ["M9", 156.280, 125.0], ["M9", 156.280, 131.0],
    ["M9", 199.480, 19.0], ["M9", 199.480, 25.0], ["M9", 199.480, 31.0],
    ["M9", 199.480, 69.0], ["M9", 199.480, 75.0], ["M9", 199.480, 81.0],
    ["M9", 199.480, 119.0], ["M9", 199.480, 125.0], ["M9", 199.480, 131.0],
]
