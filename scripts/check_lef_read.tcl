# ==========================================================================
# check_lef_read.tcl  block LEF read back against the final DEF
# ==========================================================================

# Environment: READ_TECH_LEF, READ_LEFS (cells and macros), READ_BLOCK_LEF,
# READ_DEF and READ_DIR.
set failures 0

proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

foreach name {READ_TECH_LEF READ_LEFS READ_BLOCK_LEF READ_DEF READ_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach path [concat [list $::env(READ_TECH_LEF) $::env(READ_BLOCK_LEF) $::env(READ_DEF)] $::env(READ_LEFS)] {
    if {![file readable $path]} {
        puts "FAIL  $path is missing"
        exit 1
    }
}

# --------------------------------------------------------------------------
# Technology with an overlap layer
# --------------------------------------------------------------------------

# The kit's technology LEF has no overlap layer, and without one the L
# outline of the block is dropped with a warning. A run-time copy gets the
# layer ahead of the first layer of the kit. A rectangle has no overlap
# shape, so its abstract reads alike with either.
set handle [open $::env(READ_TECH_LEF)]
set tech [read $handle]
close $handle
if {![regexp -line {^\s*TYPE\s+OVERLAP\s*;} $tech]} {
    set first [lindex [regexp -inline -indices -line {^LAYER\s} $tech] 0 0]
    if {$first eq ""} {
        puts "FAIL  no LAYER statement in $::env(READ_TECH_LEF)"
        exit 1
    }
    set tech "[string range $tech 0 $first-1]LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n\n[string range $tech $first end]"
}
file mkdir $::env(READ_DIR)
set tech_copy [file join $::env(READ_DIR) tech_overlap.lef]
set handle [open $tech_copy w]
puts -nonewline $handle $tech
close $handle

read_lef $tech_copy
puts "== block LEF"
read_lef $::env(READ_BLOCK_LEF)
puts "== end of block LEF"
foreach lef $::env(READ_LEFS) {
    read_lef $lef
}
read_def $::env(READ_DEF)

# --------------------------------------------------------------------------
# Master against the block
# --------------------------------------------------------------------------

set block  [ord::get_db_block]
set design [$block getName]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || $master eq ""} {
    puts "FAIL  the LEF gives no master $design"
    exit 1
}

set die    [$block getDieArea]
set die_lx [$die xMin]
set die_ly [$die yMin]
verdict [expr {[$master getType] eq "BLOCK"}] "master $design of class [$master getType]"
verdict [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    "master [$master getWidth] x [$master getHeight], die [$die dx] x [$die dy] (database units)"

set mismatched {}
set checked 0
foreach bterm [$block getBTerms] {
    set name  [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || $mterm eq ""} {
        lappend mismatched "$name missing"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
        lappend mismatched "$name is [$mterm getIoType] [$mterm getSigType]"
    }
    if {[$bterm getSigType] in {POWER GROUND}} continue

    set lef_boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend lef_boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $die_lx}] \
                [expr {[$box yMin] + $die_ly}] [expr {[$box xMax] + $die_lx}] [expr {[$box yMax] + $die_ly}]]
        }
    }
    set def_boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend def_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[lsort $lef_boxes] ne [lsort $def_boxes]} {
        lappend mismatched "$name at $lef_boxes, not $def_boxes"
    }
    incr checked
}
set text "[llength [$master getMTerms]] pins read for [llength [$block getBTerms]] in the DEF, $checked signal pins in place"
if {[llength $mismatched] > 0} {
    append text ", not [lrange $mismatched 0 4]"
}
verdict [expr {[llength $mismatched] == 0 && [llength [$master getMTerms]] == [llength [$block getBTerms]]}] $text

set overlap 0
set layers  {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer eq "OVERLAP"} {
        set overlap [expr {$overlap + double([$box getDX]) * [$box getDY]}]
    } elseif {$layer ni $layers} {
        lappend layers $layer
    }
}
set corners [[$block getDieAreaPolygon] getPoints]
set points  {}
if {[llength $corners] == 1} {
    for {set i 0} {$i < [$corners size]} {incr i} {
        set point [$corners get $i]
        lappend points [list [$point getX] [$point getY]]
    }
} else {
    set points $corners
}
if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
}
set area2 0
foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
    set area2 [expr {$area2 + double([lindex $a 0]) * [lindex $b 1] - double([lindex $b 0]) * [lindex $a 1]}]
}
set dbu [$block getDbUnitsPerMicron]
if {[llength $points] > 4} {
    verdict [expr {$overlap > 0 && abs($overlap - abs($area2) / 2.0) < 1}] \
        [format "overlap shapes of %.1f um2, L of %.1f um2" [expr {$overlap / $dbu / $dbu}] [expr {abs($area2) / 2.0 / $dbu / $dbu}]]
} else {
    verdict [expr {$overlap == 0}] [format "overlap shapes of %.1f um2 on a rectangle, which the master's box gives" \
                                        [expr {$overlap / $dbu / $dbu}]]
}
puts "NOTE  obstructed layers [lsort -dictionary $layers]"

if {$failures > 0} {
    puts "READ FAIL"
    exit 1
}
puts "READ PASS"
