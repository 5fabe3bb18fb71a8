# ==========================================================================
# eco2_paths.tcl  slack of the paths that the revision 2 ECO made
# ==========================================================================

# Environment: PATHS_CORNER (slow or fast), PATHS_LIBS, PATHS_NETLIST,
# PATHS_SPEF, PATHS_SDC, PATHS_OUT. The slow run reports setup and the fast
# run hold, in every mode, at the pins of the spare cells that the ECO took
# and of the registers that it feeds.
foreach name {PATHS_CORNER PATHS_LIBS PATHS_NETLIST PATHS_SPEF PATHS_SDC PATHS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
set corner $::env(PATHS_CORNER)
set check [expr {$corner eq "slow" ? "max" : "min"}]
file mkdir $::env(PATHS_OUT)

foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design trakai_rla
read_spef $::env(PATHS_SPEF)

# --------------------------------------------------------------------------
# Pins of the change
# --------------------------------------------------------------------------

# A spare cell is taken when an input has left its group's tie net.
set taken {}
foreach cell [get_cells spare_*] {
    set name [get_full_name $cell]
    regexp {^(spare_c\d+_r\d+)_} $name - group
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -of_objects $pin]
        if {$net ne "" && [get_full_name $net] ne "${group}_tie"} {
            lappend taken $name
            break
        }
    }
}
if {[llength $taken] == 0} {
    puts "FAIL  no spare cell is taken"
    exit 1
}

set endpoints {}
foreach name $taken {
    if {[string match *_flop $name]} {
        lappend endpoints $name/D $name/SI
        # the chain's next flop, on the spare flop's output
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/QN]] -filter "direction == input"] {
            if {[get_property [get_property $pin liberty_port] name] eq "SI"} {
                lappend endpoints [get_full_name $pin]
            }
        }
    }
}
foreach bit {9 24 25} {
    set register [get_cells "u_csr.cfg_rdata\\\[$bit\\\]*"]
    if {[llength $register] != 1} {
        puts "FAIL  no single read register of bit $bit"
        exit 1
    }
    lappend endpoints [get_full_name $register]/D
}

# --------------------------------------------------------------------------
# Slack in every mode
# --------------------------------------------------------------------------

set ::clock_tree_built 1
set report [open $::env(PATHS_OUT)/paths_$corner.txt w]
set worst 1e9
foreach mode {func capture shift} {
    set ::MODE $mode
    read_sdc $::env(PATHS_SDC)
    set_propagated_clock [all_clocks]
    foreach endpoint $endpoints {
        set path [find_timing_paths -to [get_pins $endpoint] -path_delay $check -group_path_count 1]
        if {[llength $path] == 0} {
            set line [format "%-7s %-5s %-4s %-50s %9s" $mode $corner $check $endpoint "untimed"]
        } else {
            set slack [get_property $path slack]
            set worst [expr {min($worst, $slack)}]
            set line [format "%-7s %-5s %-4s %-50s %9.2f ps  from %s" $mode $corner $check $endpoint \
                          $slack [get_property [get_property $path startpoint] full_name]]
        }
        puts $line
        puts $report $line
    }
}
close $report
if {$worst < 0} {
    puts "FAIL  a path of the change misses by [format %.2f [expr {-$worst}]] ps"
    exit 1
}
puts [format "PASS  worst %s slack of the change's paths at %s %.2f ps" \
          [expr {$check eq "max" ? "setup" : "hold"}] $corner $worst]
