# ==========================================================================
# macros.tcl  placement of the column banks and basis stores in the
#             derivative's rectangular slot
# ==========================================================================

# Four quads of 2 x 2 banks, each quad's two columns facing a vertical pin
# channel, as in the L. Two quads stand along the north edge and two along
# the south edge, all flush with the core's east edge, so that each north
# channel faces a south channel across the band between the rows, where the
# crossbar and a lane sit. The basis stores form a facing pair west of the
# south quads, beside the output unit. The rest of the die west of the
# macros is one free block for ingest, the configuration slave, the
# dispatcher and the other lanes.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Names keep the bank and store numbers (g_bank[b], g_basis[s]); the
# database escapes their brackets.
set banks  {}
set stores {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_128x64"} {
        regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
        lappend banks [list $index $inst]
    } elseif {$master eq "fakeram_256x64"} {
        regexp {g_basis\\?\[(\d+)\\?\]} [$inst getName] -> index
        lappend stores [list $index $inst]
    }
}
if {[llength $banks] != 16 || [llength $stores] != 2} {
    error "rect/macros.tcl: found [llength $banks] banks and [llength $stores] basis stores, not 16 and 2"
}
set banks  [lmap entry [lsort -integer -index 0 $banks]  { lindex $entry 1 }]
set stores [lmap entry [lsort -integer -index 0 $stores] { lindex $entry 1 }]

# --------------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------------

set bank_master  [[lindex $banks 0] getMaster]
set store_master [[lindex $stores 0] getMaster]
set bank_width   [$bank_master getWidth]
set bank_height  [$bank_master getHeight]
set store_width  [$store_master getWidth]

# Channel between facing columns, on the site grid
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set channel    [expr {round(12.0 * $dbu / $site_width) * $site_width}]
set quad_width [expr {2 * $bank_width + $channel}]
set pair_width [expr {2 * $store_width + $channel}]

# Gaps between macros. A bank's first pin lies 48 nm above its edge, too
# close to the M4 obstruction of a bank stacked right under it, and
# neighbouring quads snapped to the site grid would stand 40 nm apart. Ten
# M4 tracks between the banks of a column and about 1 um between quads keep
# the router's spacing rules.
set stack_gap [expr {round(0.48 * $dbu)}]
set quad_gap  [expr {round(1.0 * $dbu / $site_width) * $site_width}]

# Core corners; the core keeps the die's margin.
set core      [$block getCoreArea]
set core_lx   [$core xMin]
set core_ly   [$core yMin]
set core_ux   [$core xMax]
set core_uy   [$core yMax]

# Macros sit on the site grid across and on the M4 track grid upright, so
# that their pins meet the tracks; a corner that would leave the core is
# moved inward.
set tracks    [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$tracks getGridPatternY 0] track_origin track_count track_step
set pin_y     [[lindex [[$bank_master findMTerm clk] getMPins] 0] getBBox]
set pin_y     [expr {([$pin_y yMin] + [$pin_y yMax]) / 2}]

proc snap {value origin step direction} {
    set steps [expr {($value - $origin) / double($step)}]
    set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
    expr {$origin + int($steps) * $step}
}
proc snap_x {x direction} {
    upvar core_lx core_lx site_width site_width
    snap $x $core_lx $site_width $direction
}
proc snap_y {y direction} {
    upvar track_origin origin track_step step pin_y pin_y
    expr {[snap [expr {$y + $pin_y}] $origin $step $direction] - $pin_y}
}

# Lower left corner of each quad, from the east edge westward
set quad_height [expr {2 * $bank_height + $stack_gap}]
set north_y [snap_y [expr {$core_uy - $quad_height}] down]
set south_y [snap_y $core_ly up]
set east_x  [snap_x [expr {$core_ux - $quad_width}] down]
set west_x  [snap_x [expr {$east_x - $quad_width - $quad_gap}] down]
set quads [list \
    [list $west_x $north_y] \
    [list $east_x $north_y] \
    [list $west_x $south_y] \
    [list $east_x $south_y]]

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# The pins lie on the macro's west edge: MY turns them east, so the west
# column of a pair is mirrored and the east column is not.
set halo [expr {round(1.5 * $dbu)}]

foreach inst $banks {
    set index  [lsearch -exact $banks $inst]
    lassign [lindex $quads [expr {$index / 4}]] quad_x quad_y
    set column [expr {($index % 4) / 2}]
    set row    [expr {1 - $index % 2}]
    set x      [expr {$quad_x + $column * ($bank_width + $channel)}]
    set y      [expr {$quad_y + $row * ($bank_height + $stack_gap)}]
    set orient [expr {$column == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}]] -orientation $orient -exact
}

set pair_x [snap_x [expr {[lindex $quads 2 0] - $pair_width - $quad_gap}] down]
foreach inst $stores column {0 1} {
    set x      [expr {$pair_x + $column * ($store_width + $channel)}]
    set orient [expr {$column == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] \
        [expr {double($south_y) / $dbu}]] -orientation $orient -exact
}

foreach inst [concat $banks $stores] {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# --------------------------------------------------------------------------
# Channel mouths
# --------------------------------------------------------------------------

# Every bank and store wire leaves its channel through the mouth, so a soft
# blockage there keeps the placer from packing it full.
set mouth [expr {round(8.0 * $dbu)}]
foreach quad $quads {
    lassign $quad quad_x quad_y
    set lx [expr {$quad_x + $bank_width}]
    set ux [expr {$lx + $channel}]
    if {$quad_y == $north_y} {
        set blockage [odb::dbBlockage_create $block $lx [expr {$quad_y - $mouth}] $ux $quad_y]
    } else {
        set top [expr {$quad_y + $quad_height}]
        set blockage [odb::dbBlockage_create $block $lx $top $ux [expr {$top + $mouth}]]
    }
    $blockage setSoft
}
set lx  [expr {$pair_x + $store_width}]
set top [expr {$south_y + [$store_master getHeight]}]
set blockage [odb::dbBlockage_create $block $lx $top [expr {$lx + $channel}] [expr {$top + $mouth}]]
$blockage setSoft
