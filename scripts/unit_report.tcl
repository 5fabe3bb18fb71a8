# ==========================================================================
# unit_report.tcl  placement, wiring and timing of the units
# ==========================================================================

# Environment: UNIT_LIBS (slow-corner Liberty), UNIT_LEFS, UNIT_DEF (routed
# layout), UNIT_SPEF (its slow-corner parasitics), UNIT_SDC, UNIT_OUT, and
# UNIT_UNASSIGNED_LIMIT, the largest share of logic cells in percent that
# may stay without a unit (1 by default).
proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

foreach name {UNIT_LIBS UNIT_LEFS UNIT_DEF UNIT_SPEF UNIT_SDC UNIT_OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
foreach file [concat $::env(UNIT_LIBS) $::env(UNIT_LEFS) \
                  [list $::env(UNIT_DEF) $::env(UNIT_SPEF) $::env(UNIT_SDC)]] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}
set limit 1.0
if {[info exists ::env(UNIT_UNASSIGNED_LIMIT)] && $::env(UNIT_UNASSIGNED_LIMIT) ne ""} {
    set limit $::env(UNIT_UNASSIGNED_LIMIT)
}
if {![string is double -strict $limit]} {
    fail "UNIT_UNASSIGNED_LIMIT is '$limit', not a number"
}
set out $::env(UNIT_OUT)
file mkdir $out

# --------------------------------------------------------------------------
# Design, parasitics and constraints
# --------------------------------------------------------------------------

foreach lib $::env(UNIT_LIBS) {
    read_liberty $lib
}
foreach lef $::env(UNIT_LEFS) {
    read_lef $lef
}
read_def $::env(UNIT_DEF)
read_spef $::env(UNIT_SPEF)

# Drivers without a load carry no parasitics. More than 1% unannotated
# means the SPEF is not of this layout.
source scripts/annotation.tcl
set unannotated [unannotated_drivers]
if {$unannotated < 0} {
    fail "no annotation report for $::env(UNIT_SPEF)"
}
set signal_nets [llength [get_nets *]]
if {$unannotated > $signal_nets / 100} {
    fail "[file tail $::env(UNIT_SPEF)] leaves $unannotated of $signal_nets nets without parasitics"
}

set ::MODE func
set ::clock_tree_built 1
read_sdc $::env(UNIT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Units of the named cells
# --------------------------------------------------------------------------

# Registers, macros and clock gates keep their unit in the flat name. The
# banks are split by quad, four banks each, in the order that the macro
# placement uses.
proc unit_of_name {name} {
    if {[regexp {^g_lane\[(\d+)\]\.} $name -> lane]} {
        return "lane $lane"
    }
    if {[string match u_dispatcher.u_selector.* $name]} {
        return selector
    }
    if {[string match u_dispatcher.* $name]} {
        return dispatcher
    }
    if {[regexp {^u_xbar\.g_bank\[(\d+)\]\.} $name -> bank]} {
        set first [expr {$bank / 4 * 4}]
        return "banks $first-[expr {$first + 3}]"
    }
    if {[string match u_xbar.g_basis* $name]} {
        return basis
    }
    if {[string match u_xbar.* $name]} {
        return crossbar
    }
    if {[string match u_ingest.* $name]} {
        return ingest
    }
    if {[string match u_output.* $name]} {
        return output
    }
    if {[string match u_csr.* $name]} {
        return csr
    }
    if {[regexp {^u_\w+\.} $name]} {
        return top
    }
    if {[regexp {^(clkbuf_|cfg_clk_delay_)} $name]} {
        return clock
    }
    if {[regexp {^scan_} $name]} {
        return scan
    }
    return ""
}

proc unit_rank {unit} {
    set order {lane dispatcher selector ingest crossbar banks basis output csr top scan clock ports unassigned}
    set rank [lsearch -exact $order [lindex $unit 0]]
    set index 0
    regexp {(\d+)} $unit -> index
    expr {$rank * 100 + $index}
}
proc by_rank {a b} {
    expr {[unit_rank $a] - [unit_rank $b]}
}

# Logic cells are those with a signal pin, so fillers, taps and decaps drop
# out.
foreach master [concat {*}[lmap lib [[ord::get_db] getLibs] { $lib getMasters }]] {
    set logic_master($master) 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set logic_master($master) 1
            break
        }
    }
}

set cells {}
foreach inst [$block getInsts] {
    if {!$logic_master([$inst getMaster])} continue
    set id [$inst getId]
    lappend cells $id
    set db_inst($id) $inst
    set unit($id) [unit_of_name [string map {\\ {}} [$inst getName]]]
    set nets_of($id) {}
}
set named [llength [lmap id $cells { if {$unit($id) eq ""} continue; set id }]]

# --------------------------------------------------------------------------
# Nets
# --------------------------------------------------------------------------

# Scan-in and test-enable pins are left out of every net, so that a chain
# stitched across units does not tie them together. A net of the clock
# network is recognized by its type or by a clock pin among its loads.
set scan_pins {SI SE}
set nets {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} continue
    set index [$net getId]
    lappend nets $index
    set members {}
    set loads {}
    set scan_loads 0
    set clock_net [expr {$type eq "CLOCK"}]
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$iterm isInputSignal] && [$mterm getSigType] eq "CLOCK"} {
            set clock_net 1
        }
        if {[$mterm getName] in $scan_pins} {
            incr scan_loads
            continue
        }
        set id [[$iterm getInst] getId]
        if {![info exists unit($id)]} continue
        lappend members $id
        if {[$iterm isOutputSignal]} {
            lappend drives($id) $index
        } else {
            lappend loads $id
        }
    }
    set ports 0
    set scan_ports 0
    foreach bterm [$net getBTerms] {
        incr ports
        if {[string match scan* [$bterm getName]]} {
            incr scan_ports
        }
    }
    set net_members($index) $members
    set net_loads($index)   $loads
    set net_ports($index)   $ports
    set net_scan_ports($index) $scan_ports
    set net_scan_loads($index) $scan_loads
    set net_scan($index)    [expr {$scan_loads > 0 && [llength $members] + $ports <= 1}]
    set net_clock($index)   $clock_net
    set wire [$net getWire]
    set net_length($index) [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    set net_routed($index) [expr {$wire ne "NULL"}]
    set net_name($index) [$net getName]
    set net_pins($index) [expr {[llength [$net getITerms]] + $ports}]
    if {!$clock_net} {
        foreach id [lsort -unique $members] {
            lappend nets_of($id) $index
        }
    }
}

set unrouted {}
foreach index $nets {
    if {$net_pins($index) > 1 && !$net_routed($index)} {
        lappend unrouted $index
    }
}
if {[llength $unrouted] > 0} {
    fail "[llength $unrouted] nets of two or more pins have no routed wire, first [string map {\\ {}} $net_name([lindex $unrouted 0])]"
}

# --------------------------------------------------------------------------
# Units of the gates
# --------------------------------------------------------------------------

# A gate of the flat netlist carries no unit. In rounds outward from the
# registers, every gate takes the unit that most of its assigned
# neighbours on data nets carry, one vote per neighbour and net, so it
# joins the unit of the nearest registers in its fan-in and fan-out. Ties
# go to the unit first in the table order. Clock and scan cells vote for
# nobody.
set open [lmap id $cells { if {$unit($id) ne ""} continue; set id }]

# Buffers and hold cells whose outputs feed only scan-in and test-enable
# pins, scan ports or other such cells belong to the scan chains. They are
# found backward from the scan pins.
set changed 1
while {$changed} {
    set changed 0
    foreach id $open {
        if {$unit($id) ne "" || ![info exists drives($id)]} continue
        set scan_only 1
        foreach index $drives($id) {
            if {$net_ports($index) > $net_scan_ports($index)
                || $net_scan_loads($index) + $net_scan_ports($index) + [llength $net_loads($index)] == 0} {
                set scan_only 0
            }
            foreach load $net_loads($index) {
                if {$unit($load) ne "scan"} {
                    set scan_only 0
                }
            }
        }
        if {$scan_only} {
            set unit($id) scan
            set changed 1
        }
    }
}
set open [lmap id $open { if {$unit($id) ne ""} continue; set id }]
set rounds 0
while {[llength $open] > 0} {
    incr rounds
    set votes_of_net [dict create]
    set assigned {}
    set still_open {}
    foreach id $open {
        set votes [dict create]
        foreach index $nets_of($id) {
            if {![dict exists $votes_of_net $index]} {
                set counted [dict create]
                foreach member $net_members($index) {
                    if {$unit($member) ni {"" clock scan}} {
                        dict incr counted $unit($member)
                    }
                }
                dict set votes_of_net $index $counted
            }
            dict for {candidate count} [dict get $votes_of_net $index] {
                dict incr votes $candidate $count
            }
        }
        if {[dict size $votes] == 0} {
            lappend still_open $id
            continue
        }
        set best ""
        dict for {candidate count} $votes {
            if {$best eq "" || $count > [dict get $votes $best]
                || ($count == [dict get $votes $best] && [unit_rank $candidate] < [unit_rank $best])} {
                set best $candidate
            }
        }
        lappend assigned $id $best
    }
    if {[llength $assigned] == 0} break
    foreach {id best} $assigned {
        set unit($id) $best
    }
    set open $still_open
}
set unassigned [llength $open]
set share [expr {100.0 * $unassigned / [llength $cells]}]
puts [format "units: %d of %d logic cells named, %d assigned by connectivity in %d rounds, %d left (%.2f%%)" \
    $named [llength $cells] [expr {[llength $cells] - $named - $unassigned}] $rounds $unassigned $share]
if {$share > $limit} {
    set examples [lmap id [lrange $open 0 4] { $db_inst($id) getName }]
    fail [format "%d logic cells (%.2f%%, limit %.2f%%) have no unit, for example %s" \
        $unassigned $share $limit [join $examples ", "]]
}
foreach id $open {
    set unit($id) unassigned
}

# --------------------------------------------------------------------------
# Cells by unit
# --------------------------------------------------------------------------

proc um {value} {
    expr {double($value) / $::dbu}
}

set units {}
foreach id $cells {
    set name $unit($id)
    set inst $db_inst($id)
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {![info exists unit_cells($name)]} {
        lappend units $name
        set unit_cells($name) 0
        set unit_registers($name) 0
        set unit_macros($name) 0
        set unit_area($name) 0.0
        set sum_x($name) 0.0
        set sum_y($name) 0.0
        set bounds($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set xs($name) {}
        set ys($name) {}
    }
    if {[$master getType] eq "BLOCK"} {
        incr unit_macros($name)
    } else {
        incr unit_cells($name)
        set unit_area($name) [expr {$unit_area($name) + [um [$master getWidth]] * [um [$master getHeight]]}]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set sum_x($name) [expr {$sum_x($name) + $x}]
        set sum_y($name) [expr {$sum_y($name) + $y}]
        lappend xs($name) $x
        lappend ys($name) $y
        if {[$master isSequential]} {
            incr unit_registers($name)
        }
    }
    lassign $bounds($name) lx ly ux uy
    set bounds($name) [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
                            [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
}
set units [lsort -command by_rank $units]
# The box of the middle 80% of the cells in x and in y leaves out the few
# buffers that the router strung toward other units.
proc percentile {values fraction} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}
foreach name $units {
    set cell_count [expr {max($unit_cells($name), 1)}]
    set centre($name) [list [um [expr {$sum_x($name) / $cell_count}]] [um [expr {$sum_y($name) / $cell_count}]]]
    set middle($name) {0 0 0 0}
    if {[llength $xs($name)] > 0} {
        set middle($name) [lmap value [list [percentile $xs($name) 0.1] [percentile $ys($name) 0.1] \
            [percentile $xs($name) 0.9] [percentile $ys($name) 0.9]] { um $value }]
    }
}
if {[llength [lsearch -all -glob $units {lane *}]] == 0} {
    fail "no lane registers found, so the names are not those of trakai_rla"
}

# --------------------------------------------------------------------------
# Wires by unit
# --------------------------------------------------------------------------

# Every routed signal net counts once: inside one unit, between two, across
# three or more, in the clock network, or in the scan chains when its only
# loads are scan pins. A net that reaches a block pin counts "ports" as a
# unit.
set total_length 0
set wire_length [dict create]
set wire_nets [dict create]
foreach index $nets {
    set length $net_length($index)
    incr total_length $length
    if {$net_clock($index)} {
        set key clock
    } elseif {$net_scan($index)} {
        set key scan
    } else {
        set touched [lsort -unique [lmap id $net_members($index) { set unit($id) }]]
        if {$net_ports($index) > 0} {
            lappend touched ports
        }
        set touched [lsort -command by_rank -unique $touched]
        switch [llength $touched] {
            0       { set key scan }
            1       { set key [list inside [lindex $touched 0]] }
            2       { set key [list between {*}$touched] }
            default { set key [list several {*}$touched] }
        }
    }
    dict incr wire_length $key $length
    dict incr wire_nets $key
}

proc share_of {part whole} {
    expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}
proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# --------------------------------------------------------------------------
# Worst setup paths
# --------------------------------------------------------------------------

proc pin_unit {pin} {
    if {[get_property $pin is_port]} {
        return ports
    }
    set id [[sta::sta_to_db_inst [get_property $pin instance]] getId]
    return $::unit($id)
}
proc pin_owner {pin} {
    if {[get_property $pin is_port]} {
        return "port [get_full_name $pin]"
    }
    get_full_name [get_property $pin instance]
}
proc pin_point {pin} {
    lassign [sta::pin_location $pin] x y
    list [expr {$x * 1e6}] [expr {$y * 1e6}]
}

# The launch is taken at the clock pin of the start register, the latest
# edge before its output moves, so the clock-to-output delay counts as cell
# delay. A path from a block pin starts at that pin.
proc launch_time {pin arrival} {
    if {[get_property $pin is_port]} {
        return $arrival
    }
    set launch $arrival
    set found 0
    foreach clock_pin [get_pins -of_objects [get_property $pin instance] -filter "is_clock"] {
        foreach edge {arrival_max_rise arrival_max_fall} {
            set time [get_property $clock_pin $edge]
            if {![string is double -strict $time] || $time > $arrival} continue
            if {!$found || $time > $launch || $launch == $arrival} {
                set launch $time
                set found 1
            }
        }
    }
    return $launch
}

# Wire and pin capacitance of a net at the slow corner, in the report's
# units
proc net_load {net} {
    if {![info exists ::load_of($net)]} {
        with_output_to_variable text [list report_net -digits 5 $net]
        if {![regexp {Pin capacitance: (?:[-0-9.e]+-)?([-0-9.e]+)} $text -> pin_cap]
            || ![regexp {Wire capacitance: ([-0-9.e]+)} $text -> wire_cap]} {
            fail "no capacitance in the report of net [get_full_name $net]"
        }
        set ::load_of($net) [list $wire_cap $pin_cap]
    }
    return $::load_of($net)
}

# Span, distance travelled, delays and wire load of one path. The wire
# delay and distance are summed over the hops from one cell or pin to the
# next, the wire load over the nets that the path's drivers see.
proc path_detail {end} {
    set points [get_property $end points]
    set first [get_property [lindex $points 0] pin]
    set last  [get_property [lindex $points end] pin]
    set launch [launch_time $first [get_property [lindex $points 0] arrival]]
    set wire_delay 0.0
    set travelled 0.0
    set wire_cap 0.0
    set total_cap 0.0
    set previous_pin ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous_pin ne "" && [pin_owner $pin] ne [pin_owner $previous_pin]} {
            set wire_delay [expr {$wire_delay + $arrival - $previous_arrival}]
            set travelled [expr {$travelled + [distance [pin_point $previous_pin] [pin_point $pin]]}]
            lassign [net_load [get_nets -of_objects $pin]] wire pins
            set wire_cap [expr {$wire_cap + $wire}]
            set total_cap [expr {$total_cap + $wire + $pins}]
        }
        set previous_pin $pin
        set previous_arrival $arrival
    }
    set delay [expr {[get_property [lindex $points end] arrival] - $launch}]
    set capture [get_property $end endpoint_clock]
    set capture [expr {$capture eq "" ? "none" : [get_property $capture name]}]
    dict create slack [get_property $end slack] start [get_full_name $first] end [get_full_name $last] \
        from [pin_unit $first] to [pin_unit $last] \
        span [distance [pin_point $first] [pin_point $last]] travelled $travelled \
        delay $delay wire $wire_delay share [share_of $wire_delay $delay] \
        load [share_of $wire_cap $total_cap] capture $capture
}

# Worst path to every endpoint, the worst 200 of them in the report
set path_count 200
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1]
if {[llength $ends] < $path_count} {
    fail "only [llength $ends] constrained setup endpoints found"
}
set ranked {}
foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
        fail "a path to [get_full_name [get_property $end endpoint]] has no slack"
    }
    lappend ranked [list $slack $end]
}
set ranked [lsort -real -index 0 $ranked]

# Every endpoint by unit pair, with the worst path of each pair in detail
set endpoint_count [dict create]
set endpoint_worst [dict create]
foreach entry $ranked {
    lassign $entry slack end
    set key [list [pin_unit [get_property $end startpoint]] [pin_unit [get_property $end endpoint]]]
    dict incr endpoint_count $key
    if {![dict exists $endpoint_worst $key]} {
        dict set endpoint_worst $key [path_detail $end]
    }
}

set paths {}
foreach entry [lrange $ranked 0 [expr {$path_count - 1}]] {
    lappend paths [path_detail [lindex $entry 1]]
}

set path_pairs [dict create]
foreach path $paths {
    set key [list [dict get $path from] [dict get $path to]]
    dict lappend path_pairs $key $path
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set report [open $out/unit_report.txt w]
proc line {args} {
    puts $::report [join $args]
}
proc ruled {title} {
    line ""
    line $title
    line [string repeat - [string length $title]]
}

line "Units of trakai_rla at SS with extracted parasitics, functional mode"
line "Layout     [file normalize $::env(UNIT_DEF)]"
line "Parasitics [file normalize $::env(UNIT_SPEF)] ($unannotated drivers unannotated)"
line [format "Cells      %d logic cells, %d named by their unit, %d assigned by connectivity in %d rounds, %d left (%.2f%%, limit %.2f%%)" \
    [llength $cells] $named [expr {[llength $cells] - $named - $unassigned}] $rounds $unassigned $share $limit]

ruled "Cells by unit"
line "Boxes are x0 y0 x1 y1 in um. Macros are counted apart from the cells and area."
line "Gates take the unit of the nearest registers, so the crossbar's request and return"
line "multiplexers mostly count with the bank quads and lanes that they feed."
line ""
line [format "%-12s %6s %5s %6s %8s %23s %23s %13s %8s" unit cells regs macros "area um2" \
    "bounding box" "80% box" "centroid" "wire um"]
foreach name $units {
    set inside 0
    if {[dict exists $wire_length [list inside $name]]} {
        set inside [dict get $wire_length [list inside $name]]
    }
    lassign $bounds($name) lx ly ux uy
    lassign $centre($name) cx cy
    lassign $middle($name) px py qx qy
    line [format "%-12s %6d %5d %6d %8.1f %5.0f %5.0f %5.0f %5.0f %5.0f %5.0f %5.0f %5.0f %6.1f %6.1f %8.0f" $name \
        $unit_cells($name) $unit_registers($name) $unit_macros($name) $unit_area($name) \
        [um $lx] [um $ly] [um $ux] [um $uy] $px $py $qx $qy $cx $cy [um $inside]]
}

ruled "Routed signal wire by kind"
set kinds [dict create inside 0 between 0 several 0 scan 0 clock 0]
set kind_nets [dict create inside 0 between 0 several 0 scan 0 clock 0]
dict for {key length} $wire_length {
    dict incr kinds [lindex $key 0] $length
    dict incr kind_nets [lindex $key 0] [dict get $wire_nets $key]
}
line [format "%-28s %8s %11s %7s" kind nets "wire um" share]
foreach {kind label} {inside "inside one unit" between "between two units" several "across three or more units" \
                      scan "scan chains only" clock "clock network"} {
    line [format "%-28s %8d %11.0f %6.1f%%" $label [dict get $kind_nets $kind] \
        [um [dict get $kinds $kind]] [share_of [dict get $kinds $kind] $total_length]]
}
line [format "%-28s %8d %11.0f %6.1f%%" total [llength $nets] [um $total_length] 100.0]

ruled "Wire between two units (distance is that of the unit centroids)"
line [format "%-26s %7s %10s %6s %9s %9s" pair nets "wire um" share "um/net" "distance"]
set pairs {}
dict for {key length} $wire_length {
    if {[lindex $key 0] eq "between"} {
        lappend pairs [list [lrange $key 1 2] $length [dict get $wire_nets $key]]
    }
}
foreach entry [lsort -integer -decreasing -index 1 $pairs] {
    lassign $entry pair length net_count
    lassign $pair first second
    set apart [format %9s -]
    if {[info exists centre($first)] && [info exists centre($second)]} {
        set apart [format %9.1f [distance $centre($first) $centre($second)]]
    }
    line [format "%-26s %7d %10.0f %5.1f%% %9.1f %s" "$first <> $second" $net_count [um $length] \
        [share_of $length $total_length] [expr {[um $length] / $net_count}] $apart]
}

ruled "Wire across three or more units, largest 15"
set several {}
dict for {key length} $wire_length {
    if {[lindex $key 0] eq "several"} {
        lappend several [list [lrange $key 1 end] $length [dict get $wire_nets $key]]
    }
}
foreach entry [lrange [lsort -integer -decreasing -index 1 $several] 0 14] {
    lassign $entry touched length net_count
    line [format "%-52s %6d %9.0f %5.1f%%" [join $touched ", "] $net_count [um $length] \
        [share_of $length $total_length]]
}

ruled "Worst setup path of every start and end unit"
line [format "%-26s %9s %9s %8s %8s %6s %6s" "start > end" endpoints "slack ps" "span um" "travel" wire load]
set pair_list {}
dict for {key path} $endpoint_worst {
    lappend pair_list [list $key [dict get $path slack]]
}
foreach entry [lsort -real -index 1 $pair_list] {
    set key [lindex $entry 0]
    set path [dict get $endpoint_worst $key]
    line [format "%-26s %9d %9.1f %8.1f %8.1f %5.1f%% %5.1f%%" [join $key " > "] \
        [dict get $endpoint_count $key] [dict get $path slack] [dict get $path span] \
        [dict get $path travelled] [dict get $path share] [dict get $path load]]
}

ruled "Worst $path_count setup paths by start and end unit"
line [format "%-26s %6s %9s %8s %8s %6s %6s" "start > end" paths "worst ps" "span um" travel wire load]
set summary {}
dict for {key members} $path_pairs {
    set size [llength $members]
    set worst [tcl::mathfunc::min {*}[lmap path $members { dict get $path slack }]]
    set means [lmap field {span travelled share load} {
        expr {[tcl::mathop::+ {*}[lmap path $members { dict get $path $field }]] / $size}
    }]
    lappend summary [list $key $size $worst {*}$means]
}
foreach entry [lsort -real -index 2 $summary] {
    lassign $entry key size worst span travelled wire_share load_share
    line [format "%-26s %6d %9.1f %8.1f %8.1f %5.1f%% %5.1f%%" [join $key " > "] $size $worst $span \
        $travelled $wire_share $load_share]
}
line ""
line "Span is the distance from the start pin to the end pin, travel the distance"
line "summed over the hops of the path, wire the net delay as a share of the path"
line "delay from the launch clock pin, and load the wire capacitance as a share of"
line "all the capacitance that the path's drivers see. Figures of a pair of units"
line "are means over its paths."

ruled "Worst $path_count setup paths"
line [format "%4s %8s %-12s %-12s %7s %7s %7s %6s %6s  %s" "" slack start end span travel delay wire load \
    "start pin > end pin"]
set rank 0
foreach path $paths {
    incr rank
    line [format "%4d %8.1f %-12s %-12s %7.1f %7.1f %7.1f %5.1f%% %5.1f%%  %s > %s" $rank \
        [dict get $path slack] [dict get $path from] [dict get $path to] [dict get $path span] \
        [dict get $path travelled] [dict get $path delay] [dict get $path share] [dict get $path load] \
        [dict get $path start] [dict get $path end]]
}
close $report

# The same paths for other tools
set table [open $out/unit_paths.tsv w]
puts $table [join {slack_ps start_unit end_unit span_um travel_um delay_ps wire_ps wire_load_pct capture_clock start_pin end_pin} \t]
foreach path $paths {
    puts $table [join [list [format %.2f [dict get $path slack]] [dict get $path from] [dict get $path to] \
        [format %.2f [dict get $path span]] [format %.2f [dict get $path travelled]] \
        [format %.2f [dict get $path delay]] [format %.2f [dict get $path wire]] \
        [format %.1f [dict get $path load]] [dict get $path capture] [dict get $path start] [dict get $path end]] \t]
}
close $table

puts "PASS  report written to $out/unit_report.txt"
