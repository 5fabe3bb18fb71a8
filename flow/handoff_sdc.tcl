# ==========================================================================
# handoff_sdc.tcl  stand-alone constraints of the signed-off block
# ==========================================================================

# Environment: HANDOFF_MODE, HANDOFF_CORNER, HANDOFF_LEFS, HANDOFF_LIBS,
# HANDOFF_NETLIST, HANDOFF_SPEF, HANDOFF_SDC (the committed constraints) and
# HANDOFF_WORK. Each corner's session leaves its port delays in
# HANDOFF_WORK. Given HANDOFF_FILE and HANDOFF_CORNERS, the session then
# writes the mode's file from every corner's record, so it runs last.
proc require {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "FAIL  $name is not set"
            exit 1
        }
    }
}
proc readable {paths} {
    foreach path $paths {
        if {![file readable $path]} {
            puts "FAIL  $path is missing"
            exit 1
        }
    }
}
proc fail {text} {
    puts "FAIL  $text"
    exit 1
}

# --------------------------------------------------------------------------
# Signed-off layout at one corner
# --------------------------------------------------------------------------

require {HANDOFF_MODE HANDOFF_CORNER HANDOFF_LEFS HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC
         HANDOFF_WORK}
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set work   $::env(HANDOFF_WORK)
if {$mode ni {func shift capture}} {
    fail "HANDOFF_MODE is '$mode', not func, shift or capture"
}
if {$corner ni {SS TT FF}} {
    fail "HANDOFF_CORNER is '$corner', not SS, TT or FF"
}
file mkdir $work
readable [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_LIBS) \
              [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)]]

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design trakai_rla
read_spef $::env(HANDOFF_SPEF)

source scripts/annotation.tcl

set unannotated [unannotated_drivers]

if {$unannotated < 0} {
    fail "no annotation report for $::env(HANDOFF_SPEF)"
}
set nets [llength [get_nets *]]
if {$unannotated > $nets / 100} {
    fail "[file tail $::env(HANDOFF_SPEF)] leaves $unannotated of $nets nets without parasitics"
}

# The constraints as sign-off reads them, port budgets against the built tree
set ::MODE $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Constraints as the timer holds them
# --------------------------------------------------------------------------

set raw $work/${mode}_$corner.raw.sdc
write_sdc -digits 6 $raw
set handle [open $raw]
set lines [split [read $handle] \n]
close $handle

set body   {}
set delays {}
foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {![regexp {^set_(input|output)_delay } $line]} {
        lappend body $line
        continue
    }
    set pattern {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay}
    append pattern {(?: -reference_pin \[get_pins \{(.+)\}\])? \[get_ports \{(\S+)\}\]$}
    if {![regexp $pattern $line -> direction delay clock side reference port]} {
        fail "unexpected port delay: $line"
    }
    lappend delays [list $direction $side $clock $delay $reference $port]
}
if {![llength $delays]} {
    fail "the constraints set no port delay in mode $mode"
}

# --------------------------------------------------------------------------
# Clock arrival at the reference registers
# --------------------------------------------------------------------------

# A port delay with a reference pin counts from that pin's rising clock
# arrival, the early one for the min delay and the late one for the max.
set arrivals {}
foreach entry $delays {
    lassign $entry direction side clock delay reference port
    if {$reference eq "" || [dict exists $arrivals $clock $reference]} {
        continue
    }
    set pin [get_pins $reference]
    if {[llength $pin] != 1} {
        fail "reference pin $reference is not found"
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "([get_name [get_clocks $clock]] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        fail "no rising arrival of $clock at $reference: $text"
    }
    dict set arrivals $clock $reference [list $early $late]
    puts [format "%-8s %-8s %10.4f %10.4f  %s" $corner $clock $early $late $reference]
}

# Clock reconvergence pessimism (ps) credited on the worst path into an
# output, signed as the timer adds it to the required time: positive for
# setup, negative for hold, zero where the launching register shares no
# clock path with the reference register
proc crpr_credit {port side} {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1 \
                   -endpoint_path_count 1]
    if {![llength $paths]} {
        return 0
    }
    sta::time_sta_ui [[lindex $paths 0] check_crpr]
}

# Ports that share clock, side and delay are written as one command.
set resolved {}
set clocks {}
foreach entry $delays {
    lassign $entry direction side clock delay reference port
    if {[dict exists $clocks $direction $port] && [dict get $clocks $direction $port] ne $clock} {
        fail "$port has delays on two clocks, which the stand-alone constraints do not carry"
    }
    dict set clocks $direction $port $clock
    if {$reference ne ""} {
        lassign [dict get $arrivals $clock $reference] early late
        if {$direction eq "input"} {
            # The reference register launches: late for setup, early for hold.
            set delay [expr {$delay + ($side eq "max" ? $late : $early)}]
        } else {
            # The reference register captures: early for setup, late for
            # hold, with the clock reconvergence pessimism that the timer
            # credits between it and the launching register of the port's
            # worst path.
            set delay [expr {$delay - ($side eq "max" ? $early : $late) - [crpr_credit $port $side]}]
        }
    }
    dict lappend resolved [list $direction $side $clock [format %.4f $delay]] $port
}

# Slew that the driving cell gives at each input, which stands in for the
# cell where the constraints are read without it
set slews {}
foreach port [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]] {
    dict set slews $port [lmap key {max_rise max_fall min_rise min_fall} {
        format %.2f [get_property [get_ports $port] slew_$key]
    }]
}

set handle [open $work/${mode}_$corner.tcl w]
puts $handle [list set body $body]
puts $handle [list set arrivals $arrivals]
puts $handle [list set resolved $resolved]
puts $handle [list set slews $slews]
close $handle
puts "[llength $delays] port delays of mode $mode resolved at $corner"
if {![info exists ::env(HANDOFF_FILE)] || $::env(HANDOFF_FILE) eq ""} {
    exit 0
}

# --------------------------------------------------------------------------
# Stand-alone constraints of one mode
# --------------------------------------------------------------------------

require {HANDOFF_CORNERS}
set corners $::env(HANDOFF_CORNERS)
set file    $::env(HANDOFF_FILE)
if {$corner ni $corners} {
    fail "HANDOFF_CORNERS ($corners) leaves out this session's corner $corner"
}
readable [lmap name $corners { set path $work/${mode}_$name.tcl }]

foreach name $corners {
    source $work/${mode}_$name.tcl
    if {[info exists first] && $body ne $first} {
        fail "the constraints of mode $mode differ between corners apart from port delays"
    }
    set first $body
    set by_corner($name) [list $arrivals $resolved $slews]
}

# Per-port commands that differ only in the port are joined where the first
# of them stood, and numbers lose their trailing zeros.
proc joined {lines} {
    set order {}
    set groups {}
    foreach line $lines {
        set line [lmap word [split $line " "] {
            expr {[regexp {^-?[0-9]+\.[0-9]+$} $word] ? [regsub {\.?0+$} $word ""] : $word}
        }]
        set line [join $line " "]
        if {[regexp {^(.*) \[get_ports \{(\S+)\}\]$} $line -> head port]} {
            if {![dict exists $groups $head]} {
                lappend order [list group $head]
            }
            dict lappend groups $head $port
        } else {
            lappend order [list line $line]
        }
    }
    lmap entry $order {
        lassign $entry kind text
        expr {$kind eq "line" ? $text : [wrapped $text [lsort -dictionary [dict get $groups $text]]]}
    }
}

# A command with its ports in a get_ports list, a few names a line
proc wrapped {head ports {indent ""}} {
    set text "$indent$head \[get_ports \{"
    set line ""
    set rows {}
    foreach port $ports {
        if {[string length $line] + [string length $port] > 64} {
            lappend rows $line
            set line ""
        }
        append line [expr {$line eq "" ? "" : " "}] $port
    }
    lappend rows $line
    if {[llength $rows] == 1} {
        return "$text[lindex $rows 0]\}\]"
    }
    append text "\\\n$indent    [join $rows " \\\n$indent    "]\}\]"
    return $text
}

set sections {
    Clocks           {create_clock create_generated_clock set_propagated_clock set_clock_uncertainty
                      set_clock_latency set_clock_transition set_clock_groups set_sense}
    Derates          {set_timing_derate}
    "Case analysis"  {set_case_analysis}
    Exceptions       {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing}
    Loads            {set_load set_max_transition set_max_capacitance set_max_fanout}
    Drivers          {set_driving_cell set_input_transition}
}
dict for {title commands} $sections {
    set group($title) {}
}
set group(Other) {}
foreach line $first {
    set command [lindex [split $line] 0]
    if {$command eq "current_design"} {
        continue
    }
    set title Other
    dict for {name commands} $sections {
        if {$command in $commands} {
            set title $name
        }
    }
    lappend group($title) $line
}

set name [file tail $file]
set preamble {
# ==========================================================================
# @NAME@  stand-alone constraints of trakai_rla, mode @MODE@
# ==========================================================================

# Written from constraints/trakai_rla.sdc on the signed-off layout by
# flow/handoff_sdc.tcl. Each port delay counts from the clock edge at the
# block's clock port and holds the signed-off clock arrival at the
# registers of its corner; an output delay also holds the clock
# reconvergence pessimism that the timer credits on the port's worst
# path, which a delay against the port cannot carry otherwise. Name the
# corner (@LIST@) in CORNER or SIGNOFF_CORNER, as a Tcl or environment
# variable. DRIVING_CELLS set to 0 puts the slew that each input's driver
# gives in place of the driver, as for writing a timing model.

set corner ""
foreach name {CORNER SIGNOFF_CORNER} {
    if {[info exists ::$name]} {
        set corner [set ::$name]
        break
    } elseif {[info exists ::env($name)]} {
        set corner $::env($name)
        break
    }
}
if {$corner ni {@CORNERS@}} {
    error "@NAME@: name the corner (@LIST@) in CORNER, not '$corner'"
}
set driving_cells 1
foreach source {::DRIVING_CELLS ::env(DRIVING_CELLS)} {
    if {[info exists $source]} {
        set driving_cells [set $source]
        break
    }
}

set_units -time ps -capacitance fF
}

proc ruled {handle title} {
    puts $handle ""
    puts $handle "# [string repeat - 74]"
    puts $handle "# $title"
    puts $handle "# [string repeat - 74]"
    puts $handle ""
}

set handle [open $file.new w]
puts $handle [string map [list @NAME@ $name @MODE@ $mode @CORNERS@ $corners @LIST@ [join $corners {, }]] \
                  [string trim $preamble]]

foreach title {Clocks Derates "Case analysis" Exceptions Loads Other} {
    if {![llength $group($title)]} {
        continue
    }
    ruled $handle $title
    foreach line [joined $group($title)] {
        puts $handle $line
    }
}

ruled $handle Drivers
puts $handle "if {\$driving_cells} {"
foreach line [joined $group(Drivers)] {
    puts $handle "    [string map [list "\n" "\n    "] $line]"
}
puts $handle "}"

ruled $handle "Port delays"
set keyword if
foreach name $corners {
    lassign $by_corner($name) arrivals resolved slews

    # By clock, inputs ahead of outputs, max ahead of min
    set keys [lsort -real -index 3 [dict keys $resolved]]
    set keys [lsort -index 2 [lsort -index 0 [lsort -index 1 $keys]]]
    puts $handle "$keyword {\$corner eq \"$name\"} \{"
    puts $handle "    # Clock arrival (ps), early and late, at the reference register"
    dict for {clock pins} $arrivals {
        dict for {pin times} $pins {
            puts $handle [format "    #   %-8s %10.4f %10.4f  %s" $clock {*}$times $pin]
        }
    }
    puts $handle ""
    puts $handle "    # Slew (ps) of each input's driver"
    puts $handle "    if {!\$driving_cells} {"
    puts $handle "        foreach {port max_rise max_fall min_rise min_fall} {"
    dict for {port values} $slews {
        puts $handle [format "            %-16s %8s %8s %8s %8s" $port {*}$values]
    }
    puts $handle "        } {"
    foreach side {max min} {
        foreach edge {rise fall} {
            puts $handle "            set_input_transition -$side -$edge \$${side}_$edge \[get_ports \$port\]"
        }
    }
    puts $handle "        }"
    puts $handle "    }"
    puts $handle ""
    foreach key $keys {
        lassign $key direction side clock delay
        set head [format "%-16s %-15s -%s %10s" set_${direction}_delay "-clock $clock" $side $delay]
        puts $handle [wrapped $head [lsort -dictionary [dict get $resolved $key]] "    "]
    }
    puts -nonewline $handle "\}"
    set keyword " elseif"
}
puts $handle ""
close $handle
file rename -force $file.new $file
puts "wrote $file"
