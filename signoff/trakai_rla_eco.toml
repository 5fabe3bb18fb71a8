# ==========================================================================
# trakai_rla_eco.toml  sign-off configuration of the revision 2 ECO
# ==========================================================================

# The design is the patched copy of the sources that make eco-source
# writes, with its paths taken from the project root.
include = "signoff/trakai_rla.limits.toml"
design  = "build/eco2/design.json"

# cfg_clk is clk divided by two at the chip's divider, phase-aligned
related_clocks = [["clk", "cfg_clk"]]

# A trial layout is judged with -D final=FOLDER.
[vars]
final = "build/final_eco2"

[files]
synth = "build/eco2/synth/trakai_rla.v"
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
# Layout
# --------------------------------------------------------------------------

# The change is wired on spare cells of the 1.1 layout. Every cell keeps its
# master and place. The names below are those that the change wires again
# (flow/eco2.tcl, run record r08):
# - the ten spare cells of groups c00_r04 and c00_r05, their tie nets, and
#   the new nets that join them (eco2_*);
# - the new register's clock sink on clknet_leaf_170_clk, and the scan
#   enable net4414 that it shares with its chain neighbour;
# - the nets that the change taps: stop_run _064350_, the not-rotated terms
#   _051389_ and _051385_, clear _015236_, the core reset _015235_, the read
#   strobe _017507_, the STATUS and CAPABILITY selects _017520_ and
#   _017566_, the scan link _008563_, and the read data nets _017561_,
#   _035729_ and _035731_ whose hold buffers (hold10711, hold10721,
#   hold10723) now follow the new gates;
# - the chain's next flop, ctx_power[54], whose scan input is the new
#   register's output.
# Their M1 items are the new V1 cuts onto cell pins; the GDS comparison
# finds the M1 mask itself unchanged.
[frozen]
start  = "build/final/trakai_rla.def"
keep   = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V7", "M8", "V8", "M9"]
except = ["spare_c00_r04_*", "spare_c00_r05_*", "eco2_*", "clknet_leaf_170_clk", "net4414",
          "_064350_", "_051389_", "_051385_", "_015236_", "_015235_", "_017507_", "_017520_",
          "_017566_", "_008563_", "_017561_", "_035729_", "_035731_",
          "hold10711", "hold10721", "hold10723", "u_ingest.ctx_power[54]$_SDFFE_PP0P_"]
reason = "revision 2 is wired on ten spare cells of two groups, which tap existing nets, join the clk tree and scan chain 6, and feed the read data registers through their hold buffers; every cell keeps its master and place"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# The block is fed from the chip's bumps through its M9 straps. Each rail has
# a 16 um bump on one of its straps every 43.2 um, in rows at 25, 75 and
# 125 um, and each bump meets the strap under it at three points.
[power]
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
    ["M9", 223.680, 19.0], ["M9", 223.680, 25.0], ["M9", 223.680, 31.0],
    ["M9", 223.680, 69.0], ["M9", 223.680, 75.0], ["M9", 223.680, 81.0],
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
    ["M9", 199.480, 19.0], ["M9", 199.480, 25.0], ["M9", 199.480, 31.0],
    ["M9", 199.480, 69.0], ["M9", 199.480, 75.0], ["M9", 199.480, 81.0],
    ["M9", 242.680, 19.0], ["M9", 242.680, 25.0], ["M9", 242.680, 31.0],
    ["M9", 242.680, 69.0], ["M9", 242.680, 75.0], ["M9", 242.680, 81.0],
]

