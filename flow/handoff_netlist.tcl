# ==========================================================================
# handoff_netlist.tcl  netlist with supply pins from the final DEF
# ==========================================================================

# Environment: NETLIST_DEF, NETLIST_LEFS (technology, cells and macros),
# NETLIST_OUT. Taps, fillers and decaps are kept, since the chip's LVS
# compares the netlist with the GDS cell by cell.
foreach name {NETLIST_DEF NETLIST_LEFS NETLIST_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}

foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog -include_pwr_gnd $::env(NETLIST_OUT)
