# ==========================================================================
# gate_slack.tcl  setup slack at the enable of every clock gate
# ==========================================================================

# Environment: GATE_LIBS (slow-corner Liberty files), GATE_NETLIST and
# GATE_SPEF (final netlist and its slow-corner parasitics), GATE_SDC,
# GATE_OUT (a text file). Mode func, clocks propagated.
foreach name {GATE_LIBS GATE_NETLIST GATE_SPEF GATE_SDC GATE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach path [concat $::env(GATE_LIBS) [list $::env(GATE_NETLIST) $::env(GATE_SPEF) $::env(GATE_SDC)]] {
    if {![file readable $path]} {
        puts "FAIL  $path is missing"
        exit 1
    }
}

foreach lib $::env(GATE_LIBS) {
    read_liberty $lib
}
read_verilog $::env(GATE_NETLIST)
link_design trakai_rla
read_spef $::env(GATE_SPEF)

set ::MODE func
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]

# Gates and their enable slack
set rows {}
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    set name [string map {\\ {}} [get_full_name $cell]]
    set pin  [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
    if {[llength $pin] != 1} {
        puts "FAIL  $name has no enable pin"
        exit 1
    }
    set path [find_timing_paths -to $pin -path_delay max]
    if {[llength $path] == 0} {
        puts "FAIL  no timed path to the enable of $name"
        exit 1
    }
    set slack [expr {[get_property [lindex $path 0] slack] * 1.0}]
    set arrival [expr {[get_property [lindex [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] 0] arrival_max_rise]}]
    lappend rows [list $slack $arrival $name]
}
if {[llength $rows] == 0} {
    puts "FAIL  no clock gate found"
    exit 1
}

set out [open $::env(GATE_OUT) w]
puts $out [format "%-62s %10s %12s" "clock gate" "slack ps" "clock at ps"]
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack arrival name
    puts $out [format "%-62s %10.1f %12.1f" $name $slack $arrival]
}
close $out
puts "[llength $rows] clock gates, worst enable slack [format %.1f [lindex [lsort -real -index 0 $rows] 0 0]] ps"
