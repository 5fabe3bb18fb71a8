# ==========================================================================
# pins.tcl  block pins by interface and edge
# ==========================================================================

# Data enters on the west edge and leaves on the south edge. The north and
# east edges and both edges of the notch carry no pins, and the south edge
# under the basis stores and the south quads stays free.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set width  [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]

proc span {edge from to} {
    format "%s:%.3f-%.3f" $edge $from $to
}

# West edge, south to north
set_io_pin_constraint -region [span left [expr {0.04 * $height}] [expr {0.50 * $height}]] \
    -pin_names [get_ports {chan_*}]
set_io_pin_constraint -region [span left [expr {0.52 * $height}] [expr {0.58 * $height}]] \
    -pin_names [get_ports {clk rst_n}]
set_io_pin_constraint -region [span left [expr {0.60 * $height}] [expr {0.96 * $height}]] \
    -pin_names [get_ports {cfg_*}]

# South edge, west to east
set_io_pin_constraint -region [span bottom [expr {0.02 * $width}] [expr {0.12 * $width}]] \
    -pin_names [get_ports {scan_* test_mode}]
set_io_pin_constraint -region [span bottom [expr {0.13 * $width}] [expr {0.40 * $width}]] \
    -pin_names [get_ports {prec_*}]

# Pins on M4 along the west edge and on M5 along the south edge
place_pins -hor_layers M4 -ver_layers M5
