# ==========================================================================
# annotation.tcl  drivers without parasitics, spare outputs aside
# ==========================================================================

# A driver without a load has no parasitics, and the spare cells' outputs
# are such drivers by design. They are left out of the count that tells
# whether a SPEF belongs to the netlist. -1 means the report was not read.
proc unannotated_drivers {} {
    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found \d+ partially} $report -> found pins]} {
        return -1
    }
    set listed 0
    set spare 0
    foreach line [split $pins "\n"] {
        set pin [string trim $line]
        if {$pin eq ""} continue
        incr listed
        if {[regexp {^spare_c\d+_r\d+_[a-z0-9_]+/} $pin]} {
            incr spare
        }
    }
    if {$listed != $found} {
        return -1
    }
    return [expr {$found - $spare}]
}
