# ==========================================================================
# handoff_liberty.tcl  timing model of the block at one corner
# ==========================================================================

# Environment: HANDOFF_MODE (func or shift), HANDOFF_CORNER (SS, TT or FF),
# HANDOFF_LEFS, HANDOFF_LIBS (that corner's Liberty files), HANDOFF_NETLIST,
# HANDOFF_SPEF (that corner's parasitics), HANDOFF_SDC (the mode's hand-off
# constraints), HANDOFF_DEF (for the outline) and HANDOFF_FILE.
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

require {HANDOFF_MODE HANDOFF_CORNER HANDOFF_LEFS HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC
         HANDOFF_DEF HANDOFF_FILE}
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set file   $::env(HANDOFF_FILE)
if {$mode ni {func shift}} {
    fail "HANDOFF_MODE is '$mode', not func or shift"
}
if {$corner ni {SS TT FF}} {
    fail "HANDOFF_CORNER is '$corner', not SS, TT or FF"
}
readable [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_LIBS) [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) \
                                                            $::env(HANDOFF_SDC) $::env(HANDOFF_DEF)]]
file mkdir [file dirname $file]

# --------------------------------------------------------------------------
# Signed-off layout at this corner alone
# --------------------------------------------------------------------------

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

# The model writer would count the driving cell of the clock port into
# every arc, and the chip's own driver comes on top, so the constraints are
# read without driving cells, and each input keeps the slew of its driver.
set ::CORNER $corner
set ::DRIVING_CELLS 0
read_sdc $::env(HANDOFF_SDC)

# OpenSTA passes no clock edge through a clock gate whose SE pin is held
# at 1, which leaves the scan flops behind the lane and bank gates untimed
# in shift. The case analysis on scan_en therefore moves from the port to
# the scan flops' own SE pins, so that the gates pass the clock.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
}

set library trakai_rla_${corner}_$mode
write_timing_model -library_name $library -cell_name trakai_rla $file.raw

# --------------------------------------------------------------------------
# Arcs of the model
# --------------------------------------------------------------------------

# The model is written in this session, with the derates of the
# constraints loaded, so its checks and delays hold them.
set handle [open $file.raw]
set lines [split [read $handle] \n]
close $handle

set pin ""
set related ""
set model {}
set arcs {}
set area ""
foreach line $lines {
    if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
        set related ""
    } elseif {[regexp {^\s*related_pin : "(.+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> kind]} {
        dict lappend arcs $pin [list $kind $related]
    } elseif {[regexp {^\s*area : ([0-9.]+)} $line -> area]} {
        continue
    }
    lappend model $line
}
if {$area eq ""} {
    fail "the model writer gave no area"
}

# --------------------------------------------------------------------------
# Area and leakage
# --------------------------------------------------------------------------

# The area is that of the DEF's outline: for the L without the notch, which
# belongs to another block, and for the derivative the whole slot.
set handle [open $::env(HANDOFF_DEF)]
set units ""
set outline ""
while {[gets $handle line] >= 0} {
    regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^\s*DIEAREA (.*);} $line -> outline]} {
        break
    }
}
close $handle
set points [regexp -all -inline {\(\s*-?\d+\s+-?\d+\s*\)} $outline]
if {$units eq "" || [llength $points] < 2} {
    fail "no outline in $::env(HANDOFF_DEF)"
}
if {[llength $points] == 2} {
    scan [lindex $points 0] "( %d %d )" x1 y1
    scan [lindex $points 1] "( %d %d )" x2 y2
    set points [list "( $x1 $y1 )" "( $x2 $y1 )" "( $x2 $y2 )" "( $x1 $y2 )"]
}
set twice 0
for {set i 0} {$i < [llength $points]} {incr i} {
    scan [lindex $points $i] "( %d %d )" x1 y1
    scan [lindex $points [expr {($i + 1) % [llength $points]}]] "( %d %d )" x2 y2
    set twice [expr {$twice + $x1 * $y2 - $x2 * $y1}]
}
set outline_area [expr {abs($twice) / 2.0 / $units / $units}]

# Leakage from the timer's power report, in the model's unit (pW)
set_power_activity -global -activity 0 -duty 0.5
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage
set leakage_pw [expr {$leakage * 1e12}]
puts [format "area %.1f um2 (cells %.1f um2), leakage %.3f mW" $outline_area $area [expr {$leakage * 1e3}]]

set model [lmap line $model {
    if {[regexp {^(\s*)is_macro_cell : true;} $line -> indent]} {
        set line [format "%sarea : %.3f;\n%scell_leakage_power : %.1f;\n%s" $indent $outline_area \
                      $indent $leakage_pw $line]
    }
    set line
}]

# --------------------------------------------------------------------------
# Content
# --------------------------------------------------------------------------

# Every input has setup and hold against clk or cfg_clk, and every output
# a clock-to-output arc, except inputs that nothing reads and inputs held
# by case analysis in this mode.
set clocks {clk cfg_clk}
set failures 0
set held {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clocks} {
        continue
    }
    set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    set loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
    set constant [expr {[llength $loads] && [sta::pin_sim_logic_value [lindex $loads 0]] in {0 1}}]
    if {$direction eq "input"} {
        set needed {setup_rising hold_rising}
        if {![llength $loads] || $constant} {
            lappend held $name
            continue
        }
    } else {
        set needed {rising_edge}
    }
    foreach kind $needed {
        if {![llength [lsearch -all -inline -regexp $found "^$kind ([join $clocks |])\$"]]} {
            puts "FAIL  $name has no $kind arc against clk or cfg_clk"
            incr failures
        }
    }
}
foreach clock $clocks {
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        if {![dict exists $arcs $clock] || [lsearch [dict get $arcs $clock] "$kind *"] < 0} {
            puts "FAIL  $clock has no $kind"
            incr failures
        }
    }
}
puts "inputs left without checks (unread or held): [join [lsort -dictionary $held] { }]"
if {$failures} {
    fail "$failures arcs missing from the model"
}

set handle [open $file w]
puts -nonewline $handle [join $model \n]
close $handle
file delete $file.raw
puts "wrote $file"
