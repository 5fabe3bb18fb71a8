# ==========================================================================
# path_classes.tcl  worst setup path of each path class, with logic depth
# ==========================================================================

# Environment: STAGE_DB (a saved stage), REPORT_LIBS (slow-corner Liberty),
# REPORT_SDC, REPORT_RC (the platform's wire settings), REPORT_DIR, and
# CLOCKS_PROPAGATED (1 once the tree is built). The constraints are read in
# the func mode that sign-off judges, and the parasitics are those that the
# placer estimates. The table is REPORT_DIR/path_classes.txt; a class that
# has no timed path is written as such and fails the script, since the class
# lists name every kind of endpoint of the design.

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}
foreach name {STAGE_DB REPORT_LIBS REPORT_SDC REPORT_RC REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "path_classes.tcl: $name is not set"
    }
}

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_DB)
set ::MODE func
set propagated [expr {[info exists ::env(CLOCKS_PROPAGATED)] && $::env(CLOCKS_PROPAGATED) eq "1"}]
if {$propagated} {
    set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
if {$propagated} {
    set_propagated_clock [all_clocks]
}
source $::env(REPORT_RC)
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Classes
# --------------------------------------------------------------------------

# Register data pins by the register's flat name; SRAM pins by direction.
set registers {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin name] ne "D"} continue
    lappend registers [list [get_full_name [get_property $pin instance]] $pin]
}
set srams [get_cells -filter "ref_name =~ fakeram*"]

proc registers_matching {include {exclude {}}} {
    set pins {}
    foreach entry $::registers {
        lassign $entry name pin
        set name [string map {\\ {}} $name]
        if {![regexp $include $name]} continue
        if {$exclude ne "" && [regexp $exclude $name]} continue
        lappend pins $pin
    }
    return $pins
}

set accumulate {^g_lane\[\d+\]\.u_lane\.(acc|pacc_re|pacc_im|q0|q1)\[}
set classes [list \
    [list "lane multiply"            -to   [registers_matching {^g_lane\[\d+\]\.u_lane\.u_mac\.}]] \
    [list "lane accumulate loops"    -to   [registers_matching $accumulate]] \
    [list "angle unit"               -to   [registers_matching {^g_lane\[\d+\]\.u_lane\.u_angle\.}]] \
    [list "lane control and buffer"  -to   [registers_matching {^g_lane\[} \
                                               "$accumulate|u_mac\\.|u_angle\\."]] \
    [list "dispatcher and pair selection" -to [registers_matching {^u_dispatcher\.} {^u_dispatcher\.u_selector\.}]] \
    [list "selector and water-filling" -to [registers_matching {^u_dispatcher\.u_selector\.}]] \
    [list "crossbar and bank ports"  -to   [registers_matching {^u_xbar\.}]] \
    [list "SRAM read"                -from $srams] \
    [list "SRAM write"               -to   [get_pins -of_objects $srams -filter "direction == input && name != clk"]] \
    [list "ingest"                   -to   [registers_matching {^u_ingest\.}]] \
    [list "output unit"              -to   [registers_matching {^u_output\.}]] \
    [list "configuration reads"      -to   [registers_matching {^u_csr\.cfg_rdata}]] \
    [list "configuration, other"     -to   [registers_matching {^u_(csr|core_status)\.} {^u_csr\.cfg_rdata}]] \
    [list "input ports"              -from [lsearch -all -inline -not -regexp \
                                               [lmap p [all_inputs] {get_full_name $p}] {^(clk|cfg_clk)$}]] \
    [list "output ports"             -to   [all_outputs]] \
]

# --------------------------------------------------------------------------
# Worst path of each class
# --------------------------------------------------------------------------

proc path_depth {path_end} {
    # Cells whose output lies on the path, the launching register left out,
    # and how many of them are buffers or inverters.
    set cells 0
    set buffers 0
    set first 1
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        if {$first} { set first 0; continue }
        incr cells
        set ref [get_property [get_property $pin instance] ref_name]
        if {[regexp {^(BUF|INV|HB)} $ref]} { incr buffers }
    }
    return [list $cells $buffers]
}

set out $::env(REPORT_DIR)
file mkdir $out
set table [open $out/path_classes.txt w]
puts $table [format "%-30s %9s %6s %5s  %s" class "slack ps" cells bufs "startpoint -> endpoint"]
set missing {}
foreach class $classes {
    lassign $class name direction objects
    if {[llength $objects] == 0} {
        lappend missing $name
        puts $table [format "%-30s %9s" $name "no pins"]
        continue
    }
    set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 \
                  $direction $objects]
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        lappend missing $name
        puts $table [format "%-30s %9s" $name "untimed"]
        continue
    }
    lassign [path_depth $worst] cells buffers
    puts $table [format "%-30s %9.1f %6d %5d  %s -> %s" $name [get_property $worst slack] \
                     $cells $buffers \
                     [string map {\\ {}} [get_full_name [get_property $worst startpoint]]] \
                     [string map {\\ {}} [get_full_name [get_property $worst endpoint]]]]
}
close $table
puts [read [open $out/path_classes.txt]]
if {[llength $missing] > 0} {
    fail "path classes without a timed path: [join $missing {, }]"
}
puts "PASS  path classes written to $out/path_classes.txt"
