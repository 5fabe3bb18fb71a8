# ==========================================================================
# report.tcl  timing by unit and congestion of a placed stage
# ==========================================================================

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
estimate_parasitics -placement

set out $::env(REPORT_DIR)
file mkdir $out

# --------------------------------------------------------------------------
# Legality and supplies
# --------------------------------------------------------------------------

# The stage fails here on an illegal cell or macro, or on a supply net that
# is not in one piece or does not reach every cell.
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

report_worst_slack -max -digits 1 > $out/summary.txt
report_tns -digits 1             >> $out/summary.txt
report_worst_slack -min -digits 1 >> $out/summary.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout slew cap} -digits 1 \
    > $out/paths.txt

# Endpoints by unit: the lanes, the crossbar's bank and store ports and the
# other units by their instance names.
proc unit_of {name} {
    set name  [string map {\\ {}} $name]
    set parts [split $name .]
    set first [lindex $parts 0]
    set second [lindex $parts 1]
    if {[llength $parts] == 1} { return top }
    if {[string match g_lane* $first]} { return "$first.$second" }
    if {$first eq "u_dispatcher" && $second eq "u_selector"} { return u_dispatcher.u_selector }
    if {$first eq "u_xbar" && [regexp {^(g_bank|g_basis)} $second -> kind]} { return "u_xbar.$kind" }
    return $first
}

# Flop data pins, SRAM inputs but their clocks, and clock gate enables
set endpoints [all_registers -data_pins]
foreach inst [get_cells -filter "ref_name =~ fakeram*"] {
    lappend endpoints {*}[get_pins -of_objects $inst -filter "direction == input && name != clk"]
}
lappend endpoints {*}[get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA || name == SE"]
set worst [dict create]
foreach pin [lsort -unique $endpoints] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || ![string is double $slack] || $slack > 1e29} continue
    set unit [unit_of [get_full_name [get_property $pin instance]]]
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack $pin]
    }
}
foreach port [all_outputs] {
    set slack [get_property $port slack_max]
    if {$slack eq "" || ![string is double $slack] || $slack > 1e29} continue
    if {![dict exists $worst ports] || $slack < [lindex [dict get $worst ports] 0]} {
        dict set worst ports [list $slack $port]
    }
}

set table [open $out/units.txt w]
puts $table [format "%-26s %10s  %s" unit "slack (ps)" endpoint]
set ranked [lsort -real -index 1 [lmap {unit entry} $worst { list $unit [lindex $entry 0] [lindex $entry 1] }]]
foreach entry $ranked {
    lassign $entry unit slack pin
    puts $table [format "%-26s %10.1f  %s" $unit $slack [get_full_name $pin]]
}
close $table

# Full paths of the units within 50 ps of the clock
close [open $out/unit_paths.txt w]
foreach entry $ranked {
    lassign $entry unit slack pin
    if {$slack >= 50} continue
    report_checks -path_delay max -to $pin -fields {fanout} -digits 1 >> $out/unit_paths.txt
}

# --------------------------------------------------------------------------
# Congestion
# --------------------------------------------------------------------------

set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
