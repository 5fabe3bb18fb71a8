# ==========================================================================
# hold_cells.tcl  hold buffers of the layout by path class
# ==========================================================================

# Environment: HOLD_LIBS (fast-corner Liberty files), HOLD_LEFS, HOLD_DEF
# and HOLD_SPEF (the final layout and its FF parasitics), HOLD_CTS_DEF (the
# layout saved after the clock tree), HOLD_SDC, HOLD_OUT and HOLD_SHARE_MAX,
# the largest share of the placed cells in percent.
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

require {HOLD_LIBS HOLD_LEFS HOLD_DEF HOLD_SPEF HOLD_CTS_DEF HOLD_SDC HOLD_OUT HOLD_SHARE_MAX}
readable [concat $::env(HOLD_LIBS) $::env(HOLD_LEFS) \
    [list $::env(HOLD_DEF) $::env(HOLD_SPEF) $::env(HOLD_CTS_DEF) $::env(HOLD_SDC)]]
set share_max $::env(HOLD_SHARE_MAX)
if {![string is double -strict $share_max]} {
    puts "FAIL  HOLD_SHARE_MAX is '$share_max', not a number"
    exit 1
}
set out $::env(HOLD_OUT)
file mkdir $out

# --------------------------------------------------------------------------
# Hold buffers after the clock tree
# --------------------------------------------------------------------------

# The repair names its hold buffers holdN. Those already in the layout
# saved after the clock tree came from the repair that follows the tree,
# the others from the repair after global routing.
set handle [open $::env(HOLD_CTS_DEF)]
set text [read $handle]
close $handle
if {![regexp {\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS} $text -> components]} {
    puts "FAIL  $::env(HOLD_CTS_DEF) has no COMPONENTS section"
    exit 1
}
set after_tree [dict create]
foreach {- name} [regexp -all -inline -line {^\s*-\s+(hold\d+)\s} $components] {
    dict set after_tree $name 1
}
unset text components

# --------------------------------------------------------------------------
# Layout, parasitics and constraints
# --------------------------------------------------------------------------

foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
}
foreach lef $::env(HOLD_LEFS) {
    read_lef $lef
}
read_def $::env(HOLD_DEF)
read_spef $::env(HOLD_SPEF)
set parasitics [file tail $::env(HOLD_SPEF)]

source scripts/annotation.tcl

set unannotated [unannotated_drivers]

if {$unannotated < 0} {
    puts "FAIL  no annotation report for $parasitics"
    exit 1
}
set nets [llength [get_nets *]]
puts "$unannotated of $nets nets without parasitics"
if {$unannotated > $nets / 100} {
    puts "FAIL  $parasitics leaves $unannotated of $nets nets without parasitics"
    exit 1
}

# The layout flow's mode: functional clocks with scan_en and test_mode
# free, as the repair saw them.
set ::MODE flow
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Placed cells and hold buffers
# --------------------------------------------------------------------------

proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}

# Placed standard cells, without fillers, taps and macros
set placed 0
set placed_area 0.0
set hold_area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr placed
    set placed_area [expr {$placed_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}

set hold_cells {}
foreach cell [get_cells hold*] {
    if {![regexp {^hold\d+$} [plain $cell]]} continue
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        puts "FAIL  [plain $cell] ([get_property $cell ref_name]) is no buffer"
        exit 1
    }
    lappend hold_cells $cell
}
if {$hold_cells eq ""} {
    puts "FAIL  no hold buffer (holdN) in $::env(HOLD_DEF)"
    exit 1
}

# The final layout keeps every hold buffer of the clock tree layout, unless
# the two come from different runs.
set removed 0
dict for {name -} $after_tree {
    if {[get_cells -quiet $name] eq ""} {
        incr removed
    }
}
if {$removed} {
    puts "FAIL  $removed hold buffers of $::env(HOLD_CTS_DEF) are missing from $::env(HOLD_DEF)"
    exit 1
}

# --------------------------------------------------------------------------
# Path classes
# --------------------------------------------------------------------------

# Class of a hold path: sram when it ends at an SRAM pin, scan when it ends
# at a scan input, cross when it goes between clk and cfg_clk, else rest.
# Empty when the path has no launch or capture clock.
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

proc worst_paths {cell count} {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    find_timing_paths -path_delay min -through $output -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack
}

proc path_ends {path_end} {
    list [plain [get_property $path_end startpoint]] [plain [get_property $path_end endpoint]]
}

# Each buffer takes the class of the worst hold path through it.
set mixed 0
set from_ports 0
foreach cell $hold_cells {
    set paths [worst_paths $cell 20]
    if {$paths eq ""} {
        puts "FAIL  no hold path passes [plain $cell], so it cannot be classified"
        exit 1
    }
    set class [path_class [lindex $paths 0]]
    if {$class eq ""} {
        puts "FAIL  the worst hold path through [plain $cell] has no launch or capture clock: [path_ends [lindex $paths 0]]"
        exit 1
    }
    set classes($cell) $class
    set worst($cell) [path_ends [lindex $paths 0]]
    set from_port($cell) [get_property [get_property [lindex $paths 0] startpoint] is_port]
    if {[llength [lsort -unique [lmap path $paths { path_class $path }]]] > 1} {
        incr mixed
    }
}

# A path that is gone once scan_en is held low exists only in shift.
set_case_analysis 0 [get_ports scan_en]
foreach cell $hold_cells {
    if {$classes($cell) in {sram scan}} continue
    set paths [worst_paths $cell 1]
    if {$paths eq "" || [path_ends [lindex $paths 0]] ne $worst($cell)} {
        set classes($cell) scan
    }
}
foreach cell $hold_cells {
    if {$classes($cell) eq "rest" && $from_port($cell)} {
        incr from_ports
    }
}

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

set counts [dict create]
foreach class {sram scan cross rest} {
    foreach stage {tree route} {
        dict set counts "$class $stage" 0
    }
}
foreach cell $hold_cells {
    set stage [expr {[dict exists $after_tree [plain $cell]] ? "tree" : "route"}]
    dict incr counts "$classes($cell) $stage"
}
set labels {
    sram  "SRAM inputs"
    scan  "scan shift"
    cross "clk and cfg_clk"
    rest  "other paths"
}

set lines {}
lappend lines "Hold buffers of [file tail $::env(HOLD_DEF)] by the worst hold path through each, $parasitics, flow mode"
lappend lines ""
lappend lines [format "%-18s %10s %10s %8s %8s" class "clock tree" "global rt" total "placed"]
set totals {tree 0 route 0}
foreach class {sram scan cross rest} {
    set tree  [dict get $counts "$class tree"]
    set route [dict get $counts "$class route"]
    dict incr totals tree $tree
    dict incr totals route $route
    lappend lines [format "%-18s %10d %10d %8d %7.2f%%" [dict get $labels $class] $tree $route \
        [expr {$tree + $route}] [expr {100.0 * ($tree + $route) / $placed}]]
}
set total [llength $hold_cells]
set share [expr {100.0 * $total / $placed}]
lappend lines [format "%-18s %10d %10d %8d %7.2f%%" total [dict get $totals tree] [dict get $totals route] $total $share]
lappend lines ""
lappend lines [format "placed cells %d, hold buffer area %.1f of %.1f um2 (%.2f%%)" \
    $placed $hold_area $placed_area [expr {100.0 * $hold_area / $placed_area}]]
lappend lines "other paths that start at an input port: $from_ports"
lappend lines "buffers whose 20 worst paths to distinct endpoints span two classes or more: $mixed"
set handle [open $out/hold_cells.txt w]
foreach line $lines {
    puts $line
    puts $handle $line
}
close $handle

if {$share > $share_max} {
    puts [format "FAIL  hold buffers are %.2f%% of the placed cells, more than %s%%" $share $share_max]
    exit 1
}
puts [format "PASS  hold buffers are %.2f%% of the placed cells, at most %s%%" $share $share_max]
