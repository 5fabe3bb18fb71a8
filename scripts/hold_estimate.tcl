# ==========================================================================
# hold_estimate.tcl  placement estimate against extraction, FF hold slack
# ==========================================================================

# Environment: ESTIMATE_LIBS (fast-corner Liberty files), ESTIMATE_LEFS,
# ESTIMATE_DEF and ESTIMATE_SPEF (the final layout and its FF parasitics),
# ESTIMATE_RC (the platform's wire model), ESTIMATE_SDC and ESTIMATE_OUT.
# Endpoints below ESTIMATE_SLACK ps (80 if unset) in either estimate or
# extraction are compared, and those where the estimate is more than
# ESTIMATE_MARGIN ps (10 if unset) optimistic are counted.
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

require {ESTIMATE_LIBS ESTIMATE_LEFS ESTIMATE_DEF ESTIMATE_SPEF ESTIMATE_RC ESTIMATE_SDC ESTIMATE_OUT}
readable [concat $::env(ESTIMATE_LIBS) $::env(ESTIMATE_LEFS) \
    [list $::env(ESTIMATE_DEF) $::env(ESTIMATE_SPEF) $::env(ESTIMATE_RC) $::env(ESTIMATE_SDC)]]
set limit 80
if {[info exists ::env(ESTIMATE_SLACK)] && $::env(ESTIMATE_SLACK) ne ""} {
    set limit $::env(ESTIMATE_SLACK)
}
set margin 10
if {[info exists ::env(ESTIMATE_MARGIN)] && $::env(ESTIMATE_MARGIN) ne ""} {
    set margin $::env(ESTIMATE_MARGIN)
}
set out $::env(ESTIMATE_OUT)
file mkdir $out

# --------------------------------------------------------------------------
# Layout and constraints
# --------------------------------------------------------------------------

foreach lib $::env(ESTIMATE_LIBS) {
    read_liberty $lib
}
foreach lef $::env(ESTIMATE_LEFS) {
    read_lef $lef
}
read_def $::env(ESTIMATE_DEF)

# The layout flow's mode, as its hold repair saw it. The port budgets count
# from the mean clock arrival, so the constraints are read again whenever
# the parasitics change.
set ::MODE flow
set ::clock_tree_built 1
proc constrain {} {
    read_sdc $::env(ESTIMATE_SDC)
    set_propagated_clock [all_clocks]
}

proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}

# Worst hold path to every endpoint: slack, launch pin, class
proc endpoint_slacks {} {
    set found [dict create]
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max 1e6] {
        set endpoint [get_property $path_end endpoint]
        dict set found [plain $endpoint] [list [get_property $path_end slack] \
            [plain [get_property $path_end startpoint]] [path_class $path_end]]
    }
    return $found
}

# sram, scan, cross or rest, as in the hold buffer table
proc path_class {path_end} {
    set endpoint [get_property $path_end endpoint]
    if {![get_property $endpoint is_port]} {
        set master [get_lib_cells -of_objects [get_cells -of_objects $endpoint]]
        if {[get_property $master is_memory]} {
            return sram
        }
        if {[get_property $master is_sequential] && [get_property $endpoint lib_pin_name] eq "SI"} {
            return scan
        }
    }
    set launch  [get_property $path_end startpoint_clock]
    set capture [get_property $path_end endpoint_clock]
    if {$launch eq "" || $capture eq ""} {
        return ""
    }
    expr {[get_name $launch] eq [get_name $capture] ? "rest" : "cross"}
}

# --------------------------------------------------------------------------
# Placement estimate, then extraction
# --------------------------------------------------------------------------

# As in the flow: the platform's layer values, clock wires on M5
source $::env(ESTIMATE_RC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
constrain
set estimated [endpoint_slacks]

read_spef $::env(ESTIMATE_SPEF)
source scripts/annotation.tcl
set unannotated [unannotated_drivers]
if {$unannotated < 0} {
    puts "FAIL  no annotation report for [file tail $::env(ESTIMATE_SPEF)]"
    exit 1
}
set nets [llength [get_nets *]]
if {$unannotated > $nets / 100} {
    puts "FAIL  [file tail $::env(ESTIMATE_SPEF)] leaves $unannotated of $nets nets without parasitics"
    exit 1
}
constrain
set extracted [endpoint_slacks]

# An endpoint whose worst path changes once scan_en is held low is timed
# on a shift path.
set_case_analysis 0 [get_ports scan_en]
set functional [endpoint_slacks]

# --------------------------------------------------------------------------
# Differences by class
# --------------------------------------------------------------------------

foreach class {sram scan cross rest all} {
    set differences($class) {}
}
set compared 0
dict for {endpoint figures} $extracted {
    lassign $figures slack start class
    if {![dict exists $estimated $endpoint]} {
        puts "FAIL  $endpoint has an extracted hold check but none with estimated parasitics"
        exit 1
    }
    set estimate [lindex [dict get $estimated $endpoint] 0]
    if {$slack >= $limit && $estimate >= $limit} continue
    if {$class eq ""} {
        puts "FAIL  the worst hold path to $endpoint has no launch or capture clock"
        exit 1
    }
    if {$class in {cross rest}} {
        if {![dict exists $functional $endpoint] || [lindex [dict get $functional $endpoint] 1] ne $start} {
            set class scan
        }
    }
    set difference [expr {$estimate - $slack}]
    lappend differences($class) $difference
    lappend differences(all) $difference
    incr compared
}
if {$compared == 0} {
    puts "FAIL  no endpoint below $limit ps"
    exit 1
}

# Nearest-rank percentile of a sorted list
proc percentile {values fraction} {
    set rank [expr {max(1, int(ceil($fraction * [llength $values])))}]
    lindex $values [expr {$rank - 1}]
}

set labels {
    sram  "SRAM inputs"
    scan  "scan shift"
    cross "clk and cfg_clk"
    rest  "other paths"
    all   "all"
}
set lines {}
lappend lines "FF hold slack, placement estimate minus [file tail $::env(ESTIMATE_SPEF)], endpoints below $limit ps in either (ps)"
lappend lines ""
lappend lines [format "%-16s %9s %7s %7s %7s %7s %7s %9s %9s" class endpoints min "1%" median "99%" max \
    "over 0" "over $margin"]
foreach class {sram scan cross rest all} {
    set values [lsort -real $differences($class)]
    if {$values eq ""} {
        lappend lines [format "%-16s %9d" [dict get $labels $class] 0]
        continue
    }
    set optimistic 0
    set beyond 0
    foreach value $values {
        if {$value > 0} {
            incr optimistic
        }
        if {$value > $margin} {
            incr beyond
        }
    }
    lappend lines [format "%-16s %9d %7.1f %7.1f %7.1f %7.1f %7.1f %9d %9d" [dict get $labels $class] \
        [llength $values] [lindex $values 0] [percentile $values 0.01] [percentile $values 0.5] \
        [percentile $values 0.99] [lindex $values end] $optimistic $beyond]
}
set handle [open $out/hold_estimate.txt w]
foreach line $lines {
    puts $line
    puts $handle $line
}
close $handle
