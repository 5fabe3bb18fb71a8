# ==========================================================================
# pins.tcl  block pins of the derivative by interface and edge
# ==========================================================================

# Data enters on the west edge and leaves on the south edge, as in the L.
# The north and east edges carry no pins, and the south edge under the
# basis stores and the south quads stays free.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set width  [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]

# Pins on M4 along the west edge and on M5 along the south edge, in the L's
# order, layers and sizes (flow/rect/pin_places.tsv, written from the L's
# table by scripts/pin_table_rect.py).
set table [open [file join [file dirname [info script]] pin_places.tsv]]
set placed 0
foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    lassign [split $line "\t"] name layer x y pin_width pin_height
    if {[llength [get_ports -quiet $name]] != 1} {
        error "rect/pins.tcl: port $name of pin_places.tsv is not in the design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_width $pin_height]
    incr placed
}
close $table

set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
if {$placed != $signal_ports} {
    error "rect/pins.tcl: pin_places.tsv places $placed pins, the design has $signal_ports ports"
}
puts "Pins: $placed placed from pin_places.tsv"

# Interfaces by edge span, in fractions of the edge: west from south to
# north, south from west to east
set spans {
    left   0.04 0.50 {chan_*}
    left   0.52 0.58 {clk rst_n}
    left   0.60 0.96 {cfg_*}
    bottom 0.02 0.12 {scan_* test_mode}
    bottom 0.13 0.40 {prec_*}
}
foreach {edge from to patterns} $spans {
    set length [expr {$edge eq "left" ? $height : $width}]
    foreach port [get_ports $patterns] {
        set box [[$block findBTerm [get_full_name $port]] getBBox]
        if {$edge eq "left"} {
            set on_edge [expr {[$box xMin] == 0}]
            set along   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        } else {
            set on_edge [expr {[$box yMin] == 0}]
            set along   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
        if {!$on_edge || $along < $from * $length || $along > $to * $length} {
            error [format "rect/pins.tcl: %s at %.3f um is outside its span of the %s edge" \
                [get_full_name $port] $along $edge]
        }
    }
}
