# ==========================================================================
# clock_tree.tcl  clock insertion delay, skew and SRAM clock advance
# ==========================================================================

# Environment: CLOCK_CORNER (slow or fast), CLOCK_LIBS (that corner's
# Liberty files), CLOCK_NETLIST and CLOCK_SPEF (the final netlist and that
# corner's extracted parasitics), CLOCK_SDC, CLOCK_OUT, and for the fast run
# CLOCK_ADVANCE_MIN in ps. The fast run writes the tables of both corners,
# so it runs second.
#
# The fast run judges every register that drives an SRAM input by the rule
# of the specification, section 6.5: its clock arrives at least
# CLOCK_ADVANCE_MIN after the SRAM's clock pin at FF (the SRAM clock leads
# it by that much), or every path from it to that SRAM input carries a hold
# buffer. A register that breaks the rule is listed with its lead, the SRAM
# pins it reaches without a hold buffer and the sign-off hold slack of its
# paths into them. That slack is for the record only: it never stands in
# for the lead.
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

require {CLOCK_CORNER CLOCK_LIBS CLOCK_NETLIST CLOCK_SPEF CLOCK_SDC CLOCK_OUT}
set corner $::env(CLOCK_CORNER)
if {$corner ni {slow fast}} {
    puts "FAIL  CLOCK_CORNER is '$corner', not slow or fast"
    exit 1
}
readable [concat $::env(CLOCK_LIBS) [list $::env(CLOCK_NETLIST) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)]]
set out $::env(CLOCK_OUT)
file mkdir $out
if {$corner eq "fast"} {
    require {CLOCK_ADVANCE_MIN}
    set advance_min $::env(CLOCK_ADVANCE_MIN)
    if {![string is double -strict $advance_min]} {
        puts "FAIL  CLOCK_ADVANCE_MIN is '$advance_min', not a number"
        exit 1
    }
    readable [list $out/slow.tsv]
}
set corner_name [dict get {slow SS fast FF} $corner]

# --------------------------------------------------------------------------
# Design, parasitics and constraints
# --------------------------------------------------------------------------

foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CLOCK_NETLIST)
link_design trakai_rla
read_spef $::env(CLOCK_SPEF)
set parasitics [file tail $::env(CLOCK_SPEF)]

# More than 1% of drivers unannotated means the SPEF is not of this netlist.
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

set ::MODE func
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}

# --------------------------------------------------------------------------
# SRAM inputs and the registers that drive them
# --------------------------------------------------------------------------

# A hold buffer is recognised as scripts/hold_cells.tcl recognises it: the
# repair names it holdN, and it is a buffer.
proc is_hold_buffer {cell} {
    expr {[regexp {^hold\d+$} [plain $cell]] && [get_property [get_lib_cells -of_objects $cell] is_buffer]}
}

# The sequential cells whose outputs reach the pin through combinational
# cells alone, each with 1 where a hold buffer lies on every way from it
# and 0 where some way carries none.
proc drivers_of {pin} {
    set found [dict create]
    set queue [list [list $pin 0]]
    set seen  [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry load held
        set key "[get_full_name $load] $held"
        if {[dict exists $seen $key]} continue
        dict set seen $key 1
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $load] -filter "direction == output"] {
            set cell   [get_cells -of_objects $driver]
            set master [get_lib_cells -quiet -of_objects $cell]
            if {$master eq ""} continue
            if {[get_property $master is_sequential]} {
                set name [plain $cell]
                if {![dict exists $found $name] || [dict get $found $name] > $held} {
                    dict set found $name $held
                }
                continue
            }
            set through [expr {$held || [is_hold_buffer $cell]}]
            foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                lappend queue [list $input $through]
            }
        }
    }
    return $found
}

# For each SRAM: its clock pin, and each register that drives its inputs,
# which should be its bank_req registers, with the pins it reaches without
# a hold buffer (open) and those it reaches through hold buffers alone
# (held). The registers are the startpoints of the paths into the inputs.
set srams {}
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
    if {![regexp {g_(bank|basis)\[(\d+)\]} [plain $cell] -> kind index] || $kind ni {bank basis}} {
        puts "FAIL  [plain $cell] is no bank or basis store"
        exit 1
    }
    set macro "$kind $index"
    set clock_pin {}
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "clk"} {
            set clock_pin $pin
        } else {
            lappend inputs $pin
        }
    }
    if {$clock_pin eq "" || $inputs eq ""} {
        puts "FAIL  [plain $cell] has no clock or no input pins"
        exit 1
    }
    set starts [dict create]
    foreach start [get_fanin -to $inputs -startpoints_only -only_cells] {
        set master [get_lib_cells -quiet -of_objects $start]
        if {$master eq "" || ![get_property $master is_sequential] || [get_property $master is_memory]} continue
        set clock_pins [get_pins -of_objects $start -filter "is_register_clock == 1"]
        if {[llength $clock_pins] != 1} {
            puts "FAIL  [plain $start] has [llength $clock_pins] clock pins"
            exit 1
        }
        dict set starts [plain $start] [dict create clock $clock_pins open {} held {}]
    }
    if {[dict size $starts] == 0} {
        puts "FAIL  no register drives [plain $cell]"
        exit 1
    }
    foreach pin $inputs {
        dict for {name held} [drivers_of $pin] {
            if {![dict exists $starts $name]} continue
            set side [expr {$held ? "held" : "open"}]
            dict set starts $name $side [concat [dict get $starts $name $side] [list $pin]]
        }
    }
    dict for {name register} $starts {
        if {[dict get $register open] eq "" && [dict get $register held] eq ""} {
            puts "FAIL  $name is a startpoint into [plain $cell], but no SRAM input of it is found behind its output"
            exit 1
        }
    }
    dict set srams $macro [dict create cell $cell clock $clock_pin inputs $inputs registers $starts]
}

# Sign-off hold slack at FF, with the constraints' derates: the worst hold
# slack of the paths from each register into the SRAM inputs that it
# reaches without a hold buffer, and the worst hold slack at those inputs
# from any register.
proc pin_slack {pins} {
    set found ""
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e29} continue
        if {$found eq "" || $slack < $found} {
            set found $slack
        }
    }
    return $found
}
proc hold_slack {clock_pin pins} {
    set paths [find_timing_paths -path_delay min -from $clock_pin -to $pins -group_path_count 1 \
                   -endpoint_path_count 1]
    if {$paths eq ""} {
        return ""
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e29} {
        return ""
    }
    return $slack
}
if {$corner eq "fast"} {
    dict for {macro sram} $srams {
        dict for {name register} [dict get $sram registers] {
            set open [dict get $register open]
            set slack [expr {$open eq "" ? "" : [hold_slack [dict get $register clock] $open]}]
            dict set srams $macro registers $name hold $slack
            dict set srams $macro registers $name pin_hold [pin_slack $open]
        }
    }
}

# Arrivals are taken without the constraints' derates, so that they give
# the tree's own delays and not the pessimism of the timing checks.
unset_timing_derate

# --------------------------------------------------------------------------
# Tree structure
# --------------------------------------------------------------------------

# Late rise arrival at a pin, with the clock tree propagated
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double $value] || abs($value) > 1e29} {
        puts "FAIL  no clock arrival at [plain $pin]"
        exit 1
    }
    return $value
}

# A clock net may load only buffers, inverters, clock gates and the clock
# pins of registers and SRAMs. Anything else fails.
proc walk_tree {clock} {
    set tree [dict create buffers 0 inverters 0 gates 0 levels 0 registers {} srams {}]
    set front [list [list [get_ports $clock] 0]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry driver depth
            foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                set master [get_lib_cells -of_objects $cell]
                if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
                    dict incr tree [expr {[get_property $master is_buffer] ? "buffers" : "inverters"}]
                    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                        lappend next [list $output [expr {$depth + 1}]]
                    }
                } elseif {[get_property $master is_clock_gate]} {
                    dict incr tree gates
                    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                        lappend next [list $output $depth]
                    }
                } elseif {[get_property $master is_memory]} {
                    dict lappend tree srams $load
                } elseif {[get_property $master is_sequential] && [get_property $load is_register_clock]} {
                    dict lappend tree registers $load
                    if {$depth > [dict get $tree levels]} {
                        dict set tree levels $depth
                    }
                } else {
                    puts "FAIL  $clock reaches [plain $load] ([get_property $cell ref_name]), which is no tree cell or clock pin"
                    exit 1
                }
            }
        }
        set front $next
    }
    return $tree
}

# Largest skew between the launch and the capture pin of one path, from the
# timer's own pair search, without the uncertainty. The launch arrival is
# late and the capture arrival early, less the common part of the tree
# (CRPR). Clock gate enable checks count as pairs.
proc pair_skew {clock} {
    with_output_to_variable report [list report_clock_skew -setup -clock $clock -digits 3]
    if {![regexp {(-?[\d.]+) source latency (\S+)} $report -> source source_pin]
        || ![regexp {(-?[\d.]+) target latency (\S+)} $report -> target target_pin]
        || ![regexp {(-?[\d.]+) CRPR} $report -> common]} {
        puts "FAIL  no launch and capture pair in the skew report of $clock"
        exit 1
    }
    return [list [expr {abs($source + $target + $common)}] $source_pin $target_pin]
}

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------

set clock_rows {}
foreach clock {clk cfg_clk} {
    set tree [walk_tree $clock]
    set registers [dict get $tree registers]
    set expected [llength [all_registers -clock $clock -clock_pins]]
    set found [expr {[llength $registers] + [llength [dict get $tree srams]]}]
    if {$found != $expected} {
        puts "FAIL  the tree of $clock reaches $found register and SRAM clock pins, the timer finds $expected"
        exit 1
    }
    if {[llength $registers] == 0} {
        puts "FAIL  $clock reaches no register"
        exit 1
    }
    set arrivals [lmap pin $registers { arrival $pin }]
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lassign [pair_skew $clock] pair source_pin target_pin
    dict set clock_rows $clock [list [llength $registers] $low $mean $high [expr {$high - $low}] $pair \
        [dict get $tree buffers] [dict get $tree inverters] [dict get $tree gates] [dict get $tree levels]]
    set pairs($clock) [list $source_pin $target_pin]
}

# cfg_clk root delay buffers, a chain from the port
set root_count 0
set root_delay 0.0
set driver [get_ports cfg_clk]
while 1 {
    set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    if {[llength $loads] != 1} break
    set cell [get_cells -of_objects $loads]
    if {![string match cfg_clk_delay_* [plain $cell]]} break
    set driver [get_pins -of_objects $cell -filter "direction == output"]
    set root_delay [arrival $driver]
    incr root_count
}
if {$root_count != [llength [get_cells -quiet cfg_clk_delay_*]]} {
    puts "FAIL  $root_count of [llength [get_cells -quiet cfg_clk_delay_*]] cfg_clk root delay buffers form the chain from the port"
    exit 1
}

# --------------------------------------------------------------------------
# SRAM clock advance
# --------------------------------------------------------------------------

# The lead of a register is its clock arrival less that of the SRAM's
# clock pin. Rows give the mean and the earliest over the registers.
set sram_rows {}
set leads {}
dict for {macro sram} $srams {
    set arrivals {}
    set others 0
    set sram_arrival [arrival [dict get $sram clock]]
    set held 0
    dict for {name register} [dict get $sram registers] {
        if {![string match *bank_req* $name]} {
            incr others
        }
        if {[dict get $register open] eq ""} {
            incr held
        }
        set value [arrival [dict get $register clock]]
        lappend arrivals $value
        lappend leads [list $macro $name [expr {$value - $sram_arrival}]]
    }
    set low   [tcl::mathfunc::min {*}$arrivals]
    set high  [tcl::mathfunc::max {*}$arrivals]
    set mean  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set sram_rows $macro [list [llength $arrivals] $others $sram_arrival $low $mean $high \
        [expr {$mean - $sram_arrival}] [expr {$low - $sram_arrival}] $held]
}
proc macro_order {macro} {
    lassign $macro kind index
    expr {($kind eq "basis" ? 100 : 0) + $index}
}
set order [lsort -command {apply {{a b} { expr {[macro_order $a] - [macro_order $b]} }}} [dict keys $sram_rows]]
set banks  [llength [lsearch -all $order {bank *}]]
set stores [llength [lsearch -all $order {basis *}]]
if {$banks != 16 || $stores != 2} {
    puts "FAIL  found $banks banks and $stores basis stores, not 16 and 2"
    exit 1
}

# --------------------------------------------------------------------------
# Text table of this corner
# --------------------------------------------------------------------------

set text [open $out/clock_tree_$corner.txt w]
set lines {}
lappend lines "Clock trees at $corner_name, $parasitics, func mode, late rise arrivals without derates (ps)"
lappend lines ""
lappend lines [format "%-8s %9s %8s %8s %8s %8s %8s %8s %6s %6s %6s" \
    clock registers min mean max skew "pair" buffers invs gates levels]
foreach clock {clk cfg_clk} {
    lassign [dict get $clock_rows $clock] count low mean high skew pair buffers inverters gates levels
    lappend lines [format "%-8s %9d %8.1f %8.1f %8.1f %8.1f %8.1f %8d %6d %6d %6d" \
        $clock $count $low $mean $high $skew $pair $buffers $inverters $gates $levels]
}
lappend lines ""
foreach clock {clk cfg_clk} {
    lappend lines "pair skew of $clock: launch [lindex $pairs($clock) 0], capture [lindex $pairs($clock) 1]"
}
lappend lines [format "cfg_clk root delay: %d buffers, %.1f ps at the last one's output" $root_count $root_delay]
lappend lines ""
lappend lines [format "%-8s %5s %6s %8s %8s %8s %8s %9s %9s %5s" \
    macro regs other "SRAM" "reg min" "reg mean" "reg max" "adv mean" "adv min" held]
foreach macro $order {
    lassign [dict get $sram_rows $macro] count others sram low mean high advance earliest held
    lappend lines [format "%-8s %5d %6d %8.1f %8.1f %8.1f %8.1f %9.1f %9.1f %5d" \
        $macro $count $others $sram $low $mean $high $advance $earliest $held]
}
lappend lines "regs: registers that drive the SRAM inputs; other: those of them outside bank_req;"
lappend lines "held: those of them whose every path into the SRAM carries a hold buffer (holdN)"

# Every driving register at FF: its lead, and the SRAM pins it reaches
# without a hold buffer. A register short of the minimum fails unless it
# has no such pin.
proc slack_text {slack} {
    expr {$slack eq "" ? "none" : [format %.1f $slack]}
}
proc pin_names {pins} {
    join [lmap pin $pins { get_property $pin lib_pin_name }] " "
}
set short {}
if {$corner eq "fast"} {
    set registers [open $out/sram_registers.tsv w]
    puts $registers [join {macro register lead_ff_ps open_pins held_pins hold_slack_ff_ps pin_hold_slack_ff_ps} \t]
    foreach entry [lsort -real -index 2 $leads] {
        lassign $entry macro name lead
        set register [dict get $srams $macro registers $name]
        set open [dict get $register open]
        set slack [dict get $register hold]
        set pin_slack [dict get $register pin_hold]
        puts $registers [join [list $macro $name [format %.2f $lead] [llength $open] \
            [llength [dict get $register held]] [slack_text $slack] [slack_text $pin_slack]] \t]
        if {$lead < $advance_min && $open ne ""} {
            lappend short [list $macro $name $lead [pin_names $open] $slack $pin_slack]
        }
    }
    close $registers
    set short [lsort -command {apply {{a b} {
        set order [expr {[macro_order [lindex $a 0]] - [macro_order [lindex $b 0]]}]
        expr {$order ? $order : [lindex $a 2] < [lindex $b 2] ? -1 : [lindex $a 2] > [lindex $b 2]}
    }}} $short]
    lappend lines ""
    lappend lines [format "Registers clocked less than %s ps after the SRAM clock pin at FF without a hold buffer: %d of %d" \
        $advance_min [llength $short] [llength $leads]]
    if {[llength $short]} {
        lappend lines [format "%-8s %-52s %7s %9s %9s  %s" macro register lead "hold slk" "pin slk" "SRAM pins"]
        foreach entry $short {
            lassign $entry macro name lead pins slack pin_slack
            lappend lines [format "%-8s %-52s %7.2f %9s %9s  %s" $macro $name $lead \
                [slack_text $slack] [slack_text $pin_slack] $pins]
        }
        lappend lines "lead: the register's clock arrival less the SRAM clock pin's, without derates;"
        lappend lines "hold slk: sign-off hold slack at FF (derates of the constraints) of its paths into those pins;"
        lappend lines "pin slk: the worst sign-off hold slack at FF at those pins, from any register"
    }
}
foreach line $lines {
    puts $line
    puts $text $line
}
close $text

set data [open $out/$corner.tsv w]
puts $data [join [list parasitics $::env(CLOCK_SPEF)] \t]
foreach clock {clk cfg_clk} {
    puts $data [join [concat clock $clock [dict get $clock_rows $clock]] \t]
}
puts $data [join [list root $root_count $root_delay] \t]
foreach macro $order {
    puts $data [join [concat sram [list $macro] [dict get $sram_rows $macro]] \t]
}
close $data
if {$corner eq "slow"} {
    puts "clock trees at SS written to $out/clock_tree_slow.txt"
    exit 0
}

# --------------------------------------------------------------------------
# Both corners
# --------------------------------------------------------------------------

set figures [dict create]
foreach file {slow fast} {
    set handle [open $out/$file.tsv]
    foreach line [split [string trim [read $handle]] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] in {clock sram}} {
            dict set figures $file [lindex $fields 0] [lindex $fields 1] [lrange $fields 2 end]
        } else {
            dict set figures $file [lindex $fields 0] [lrange $fields 1 end]
        }
    }
    close $handle
}
foreach file {slow fast} {
    foreach clock {clk cfg_clk} {
        if {![dict exists $figures $file clock $clock]} {
            puts "FAIL  $clock is missing from the $file corner"
            exit 1
        }
    }
    foreach macro $order {
        if {![dict exists $figures $file sram $macro]} {
            puts "FAIL  $macro is missing from the $file corner"
            exit 1
        }
    }
}
set slow_parasitics [lindex [dict get $figures slow parasitics] 0]

# Every register that drives an SRAM input clocked at least the minimum
# after the SRAM, or a hold buffer on each of its paths into the SRAM
set failures 0
foreach entry $short {
    lassign $entry macro name lead pins slack pin_slack
    puts [format "FAIL  %s: %s leads by %.2f ps at FF, less than %s ps, with no hold buffer into %s (hold slack %s ps, %s at the pins)" \
        $macro $name $lead $advance_min $pins [slack_text $slack] [slack_text $pin_slack]]
    incr failures
}

set rst [open $out/clock_tree.rst w]
puts $rst ".. [string repeat = 74]"
puts $rst ".. clock_tree.rst  clock trees and SRAM clock advance"
puts $rst ".. [string repeat = 74]"
puts $rst ""
puts $rst "These tables were written by ``scripts/clock_tree.tcl`` from the netlist"
puts $rst "``$::env(CLOCK_NETLIST)`` with the parasitics ``$slow_parasitics``"
puts $rst "at SS and ``$::env(CLOCK_SPEF)`` at FF."
puts $rst ""
puts $rst "The table below gives, for each clock, the number of register clock pins"
puts $rst "that it reaches, the clock arrival at them (insertion delay), their skew,"
puts $rst "the largest skew between the launch and the capture pin of one path, and"
puts $rst "the cells and buffer levels of the tree. The clock gates and the SRAM clock"
puts $rst "pins are not counted as registers. Arrivals are the late rising-edge"
puts $rst "arrivals of the functional mode with extracted parasitics, without the"
puts $rst "derates of the constraints. The launch and capture skew is taken as the"
puts $rst "setup check takes it, late launch against early capture less the common"
puts $rst "part of the tree, and it includes the enable checks of the clock gates."
puts $rst ""
puts $rst ".. list-table:: Clock trees (ps)"
puts $rst "   :header-rows: 1"
puts $rst ""
foreach heading {Clock Corner Registers "Min arrival" "Mean arrival" "Max arrival" Skew \
                 "Launch and capture skew" Buffers Inverters "Clock gates" Levels} {
    puts $rst [expr {$heading eq "Clock" ? "   * - $heading" : "     - $heading"}]
}
foreach clock {clk cfg_clk} {
    foreach file {slow fast} {
        lassign [dict get $figures $file clock $clock] count low mean high skew pair buffers inverters gates levels
        puts $rst "   * - ``$clock``"
        puts $rst "     - [dict get {slow SS fast FF} $file]"
        puts $rst "     - $count"
        foreach value [list $low $mean $high $skew $pair] {
            puts $rst [format "     - %.1f" $value]
        }
        puts $rst "     - $buffers"
        puts $rst "     - $inverters"
        puts $rst "     - $gates"
        puts $rst "     - $levels"
    }
}
puts $rst ""
lassign [dict get $figures slow root] root_count slow_root
lassign [dict get $figures fast root] - fast_root
puts $rst [format "The %d root delay buffers of ``cfg_clk`` bring its clock to %.1f ps at SS" $root_count $slow_root]
puts $rst [format "and %.1f ps at FF at the output of the last one." $fast_root]
puts $rst ""
puts $rst "The next table gives, for each SRAM, the clock arrival at its clock pin and"
puts $rst "at the registers that drive its inputs, and the advance of the SRAM clock"
puts $rst "over the mean and the earliest of these registers."
puts $rst ""
puts $rst ".. list-table:: SRAM clock advance (ps)"
puts $rst "   :header-rows: 1"
puts $rst ""
puts $rst "   * - Macro"
puts $rst "     - Registers"
foreach file {SS FF} {
    puts $rst "     - SRAM clock ($file)"
    puts $rst "     - Register mean ($file)"
    puts $rst "     - Advance on mean ($file)"
    puts $rst "     - Advance on earliest ($file)"
}
foreach macro $order {
    puts $rst "   * - [string totitle [lindex $macro 0]] [lindex $macro 1]"
    lassign [dict get $figures fast sram $macro] count others
    if {$others} {
        puts $rst "     - $count ($others outside ``bank_req``)"
    } else {
        puts $rst "     - $count"
    }
    foreach file {slow fast} {
        lassign [dict get $figures $file sram $macro] count others sram low mean high advance earliest
        foreach value [list $sram $mean $advance $earliest] {
            puts $rst [format "     - %.1f" $value]
        }
    }
}
puts $rst ""
puts $rst "The rule of the specification (section 6.5) is kept register by register:"
puts $rst "every register that drives an SRAM input must be clocked at least"
puts $rst "$advance_min ps after the SRAM's clock pin at FF (a lead of the SRAM clock of"
puts $rst "at least $advance_min ps), or each of its paths into the SRAM must carry a hold"
puts $rst "buffer. The leads are taken without derates, as above. The hold slack given"
puts $rst "with a register is the sign-off's at FF, with the derates of the"
puts $rst "constraints, of its paths into the SRAM pins that it reaches without a hold"
puts $rst "buffer; it is given for the record and does not stand in for the lead."
puts $rst ""
if {[llength $short] == 0} {
    puts $rst "Every one of the [llength $leads] driving registers keeps the rule."
} else {
    puts $rst ".. list-table:: Registers short of the SRAM clock lead at FF"
    puts $rst "   :header-rows: 1"
    puts $rst ""
    puts $rst "   * - Macro"
    puts $rst "     - Register"
    puts $rst "     - Lead at FF (ps)"
    puts $rst "     - Hold slack at FF (ps)"
    puts $rst "     - Worst hold slack at the pins (ps)"
    puts $rst "     - SRAM pins without a hold buffer"
    foreach entry $short {
        lassign $entry macro name lead pins slack pin_slack
        puts $rst "   * - [string totitle [lindex $macro 0]] [lindex $macro 1]"
        puts $rst "     - ``$name``"
        puts $rst [format "     - %.2f" $lead]
        puts $rst "     - [slack_text $slack]"
        puts $rst "     - [slack_text $pin_slack]"
        puts $rst "     - ``$pins``"
    }
}
close $rst
puts "tables written to $out/clock_tree_fast.txt, $out/sram_registers.tsv and $out/clock_tree.rst"

# A register that drives two SRAMs (the drain registers drive both basis
# stores) is judged against each and counted once for each.
set count [llength $leads]
set held  [tcl::mathop::+ {*}[lmap macro $order { lindex [dict get $figures fast sram $macro] 8 }]]
if {$failures} {
    set distinct [llength [lsort -unique [lmap entry $short { lindex $entry 1 }]]]
    puts "FAIL  $failures of $count driving registers ($distinct distinct, some drive two SRAMs) are clocked less than $advance_min ps after their SRAM at FF without a hold buffer"
    exit 1
}
puts "PASS  each of the $count driving registers is clocked at least $advance_min ps after its SRAM at FF or reaches it through hold buffers alone ($held do)"
