# ==========================================================================
# sram_hold_cells.tcl  hold cells where an SRAM clock leads too little
# ==========================================================================

# Every register that drives an SRAM input must be clocked at least 20 ps
# after the SRAM's clock pin at FF, or its path into the SRAM must carry a
# hold cell. The flow times both corners in one session here, and the late
# arrival that it reads is the slow corner's. In the L's layouts the lead
# at FF was 0.55 to 0.60 of the lead at SS, so an SRAM input with a driving
# register that leads by less than 45 ps at SS gets a buffer right before
# the pin, named as the hold repair names its own.
set lead_min 45.0
set block [ord::get_db_block]
estimate_parasitics -placement

proc plain_name {object} {
    string map {\\ {}} [get_full_name $object]
}

set short_pins {}
foreach sram [get_cells -filter "ref_name =~ fakeram*"] {
    set clock_pin {}
    set inputs {}
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "clk"} {
            set clock_pin $pin
        } else {
            lappend inputs $pin
        }
    }
    set sram_arrival [get_property $clock_pin arrival_max_rise]
    foreach pin $inputs {
        set lead ""
        foreach start [get_fanin -to $pin -startpoints_only -only_cells] {
            set master [get_lib_cells -quiet -of_objects $start]
            if {$master eq "" || ![get_property $master is_sequential] || [get_property $master is_memory]} continue
            foreach clock [get_pins -of_objects $start -filter "is_register_clock == 1"] {
                set register_lead [expr {[get_property $clock arrival_max_rise] - $sram_arrival}]
                if {$lead eq "" || $register_lead < $lead} {
                    set lead $register_lead
                }
            }
        }
        if {$lead ne "" && $lead < $lead_min} {
            lappend short_pins [list [plain_name $pin] $lead]
        }
    }
}

# insert_buffer appends a number to the name that it is given.
set made 0
foreach entry $short_pins {
    lassign $entry pin lead
    set before [lmap cell [get_cells -quiet hold*] { get_full_name $cell }]
    insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name hold -net_name hold_net
    set new [lmap cell [get_cells -quiet hold*] {
        set name [get_full_name $cell]
        expr {$name in $before ? [continue] : $name}
    }]
    if {[llength $new] != 1 || ![regexp {^hold\d+$} [lindex $new 0]]} {
        error "sram_hold_cells.tcl: the hold cell at $pin is named '$new'"
    }
    incr made
}
detailed_placement
check_placement
estimate_parasitics -placement
puts [format "SRAM hold cells: %d SRAM inputs with a driving register under %.0f ps of lead at SS, %d hold cells" \
    [llength $short_pins] $lead_min $made]
