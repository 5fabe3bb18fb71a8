# ==========================================================================
# bank_slack.tcl  worst slack into and out of every bank, stage by stage
# ==========================================================================

# Besides the worst slack into and out of each macro, the script gives the
# worst setup slack at SS and hold slack at FF of each stage of the read
# pipeline (specification, section 4.3) for each of the 16 column banks and
# 2 basis stores: request register to bank_req, bank_req to the SRAM, the
# SRAM to bank_rd, and for each lane bank_rd to the lane's ret register and
# ret to the lane's input register (ir_data). The last stage is the lane's
# own and the same for every macro; it is given in every macro's rows. A
# negative slack, or a stage without a timed path at either corner, fails.

# Environment: SLACK_CORNER (slow or fast), SLACK_LIBS (that corner's
# Liberty files), SLACK_NETLIST and SLACK_SPEF (the final netlist and that
# corner's extracted parasitics), SLACK_SDC, SLACK_OUT. The slow run times
# setup, the fast run hold and then writes the table, so it runs second.
# For development only, SLACK_DEF, SLACK_LEFS and SLACK_RC stand in for the
# netlist and SPEF, with parasitics estimated from placement.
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

require {SLACK_CORNER SLACK_LIBS SLACK_SDC SLACK_OUT}
set corner $::env(SLACK_CORNER)
if {$corner ni {slow fast}} {
    puts "FAIL  SLACK_CORNER is '$corner', not slow or fast"
    exit 1
}
set out $::env(SLACK_OUT)
file mkdir $out

set extracted [expr {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne ""}]
if {$extracted} {
    require {SLACK_NETLIST}
    readable [concat $::env(SLACK_LIBS) [list $::env(SLACK_SDC) $::env(SLACK_NETLIST) $::env(SLACK_SPEF)]]
} else {
    require {SLACK_DEF SLACK_LEFS SLACK_RC}
    readable [concat $::env(SLACK_LIBS) $::env(SLACK_LEFS) [list $::env(SLACK_SDC) $::env(SLACK_DEF) $::env(SLACK_RC)]]
}
if {$corner eq "fast"} {
    readable [list $out/slow.tsv]
}

# --------------------------------------------------------------------------
# Design, parasitics and constraints
# --------------------------------------------------------------------------

foreach lib $::env(SLACK_LIBS) {
    read_liberty $lib
}

if {$extracted} {
    read_verilog $::env(SLACK_NETLIST)
    link_design trakai_rla
    read_spef $::env(SLACK_SPEF)
    set parasitics [file tail $::env(SLACK_SPEF)]

    # Drivers without a load carry no parasitics. More than 1% unannotated
    # means the SPEF is not of this netlist.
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
} else {
    foreach lef $::env(SLACK_LEFS) {
        read_lef $lef
    }
    read_def $::env(SLACK_DEF)
    source $::env(SLACK_RC)
    estimate_parasitics -placement
    set parasitics estimated
}

# The functional mode, with the clock tree propagated once it is built
set ::MODE func
set ::clock_tree_built $extracted
read_sdc $::env(SLACK_SDC)
if {$extracted} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Bank and store pins
# --------------------------------------------------------------------------

# Each column bank and basis store is found by its SRAM. Its bank_req
# registers take the requests, and its bank_rd registers (rd_valid, rd_tag,
# rd_data) hold the read data after the SRAM.
proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}

set macros {}
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
    if {![regexp {g_(bank|basis)\[(\d+)\]} [plain $cell] -> kind index]} {
        puts "FAIL  [plain $cell] is no bank or basis store"
        exit 1
    }
    set macro "$kind $index"
    lappend macros $macro
    set inputs($macro)      {}
    set outputs($macro)     {}
    set sram_inputs($macro) {}
    set stages($macro)      {}
    set req_data($macro)    {}
    set rd_data($macro)     {}
    set rd_clocks($macro)   {}
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output"} {
            lappend outputs($macro) $pin
        } elseif {[get_property $pin lib_pin_name] ne "clk"} {
            lappend inputs($macro) $pin
            lappend sram_inputs($macro) $pin
        }
    }
}
set banks  [llength [lsearch -all $macros {bank *}]]
set stores [llength [lsearch -all $macros {basis *}]]
if {$banks != 16 || $stores != 2} {
    puts "FAIL  found $banks banks and $stores basis stores, not 16 and 2"
    exit 1
}

foreach cell [all_registers -cells] {
    if {![regexp {g_(bank|basis)\[(\d+)\]\.u_(bank|basis)\.(bank_req_|rd_)} [plain $cell] -> kind index - stage]} {
        continue
    }
    set macro "$kind $index"
    lappend stages($macro) $stage
    foreach pin [get_pins -of_objects $cell] {
        if {$stage eq "bank_req_" && [get_property $pin lib_pin_name] eq "D"} {
            lappend inputs($macro) $pin
            lappend req_data($macro) $pin
        } elseif {$stage eq "rd_" && [get_property $pin direction] eq "output"} {
            lappend outputs($macro) $pin
        } elseif {$stage eq "rd_" && [get_property $pin lib_pin_name] eq "D"} {
            lappend rd_data($macro) $pin
        } elseif {$stage eq "rd_" && [get_property $pin is_register_clock]} {
            lappend rd_clocks($macro) $pin
        }
    }
}
foreach macro $macros {
    if {"bank_req_" ni $stages($macro) || "rd_" ni $stages($macro)} {
        puts "FAIL  $macro has no bank_req or no read registers"
        exit 1
    }
    if {$req_data($macro) eq "" || $rd_data($macro) eq "" || $rd_clocks($macro) eq ""} {
        puts "FAIL  $macro has no data pin at bank_req or no data or clock pin at its read registers"
        exit 1
    }
}

# The crossbar's return register of each lane (its 64 bits of ret_data,
# u_xbar.lane_ret_data, and ret_valid where synthesis kept it; no lane reads
# ret_valid but an assertion) and the lane's input register (ir_data)
set ret_clocks [dict create]
set ret_data   [dict create]
set ret_bits   [dict create]
set lane_data  [dict create]
foreach cell [all_registers -cells] {
    set name [plain $cell]
    if {[regexp {^u_xbar\.lane_ret_(valid|data)\[(\d+)\]} $name -> field bit]} {
        set lane [expr {$field eq "valid" ? $bit : $bit / 64}]
        if {$field eq "data"} {
            dict incr ret_bits $lane
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "D"} {
                dict lappend ret_data $lane $pin
            } elseif {[get_property $pin is_register_clock]} {
                dict lappend ret_clocks $lane $pin
            }
        }
    } elseif {[regexp {^g_lane\[(\d+)\]\.u_lane\.ir_data\[\d+\]} $name -> lane]} {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "D"} {
                dict lappend lane_data $lane $pin
            }
        }
    }
}
set lanes [lsort -integer [dict keys $ret_data]]
if {[llength $lanes] == 0 || [lsort -integer [dict keys $lane_data]] ne $lanes
    || [lsort -integer [dict keys $ret_clocks]] ne $lanes} {
    puts "FAIL  return registers of lanes [list $lanes], input registers of lanes [list [lsort -integer [dict keys $lane_data]]]: no lane or a lane without one of them"
    exit 1
}
foreach lane $lanes {
    set bits [expr {[dict exists $ret_bits $lane] ? [dict get $ret_bits $lane] : 0}]
    if {$bits != 64 || [llength [dict get $lane_data $lane]] != 64} {
        puts "FAIL  lane $lane has $bits ret_data register bits and [llength [dict get $lane_data $lane]] input register bits, not 64 and 64"
        exit 1
    }
}
puts "return registers and input registers of lanes [join $lanes ,]"

# Worst slack over pins, empty where none is constrained
proc worst {pins property} {
    set found {}
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e29} continue
        if {$found eq "" || $slack < $found} {
            set found $slack
        }
    }
    return $found
}

# Buffers, inverters and delay cells between an SRAM input and the
# register that drives it, counted where their name or type marks them as
# hold repair
proc hold_cells {pin} {
    set found {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
            if {[get_property $other direction] eq "output"} {
                set driver $other
            }
        }
        if {$driver eq ""} break
        set cell   [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![regexp {^(BUF|HB|INV)} $master]} break
        if {[string match -nocase *hold* [plain $cell]] || [string match HB* $master]} {
            lappend found [plain $cell]
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return $found
}

# --------------------------------------------------------------------------
# Slack by bank
# --------------------------------------------------------------------------

proc macro_order {macro} {
    lassign $macro kind index
    expr {($kind eq "basis" ? 100 : 0) + $index}
}
set order [lsort -command {apply {{a b} { expr {[macro_order $a] - [macro_order $b]} }}} $macros]

set failures 0
set measured [open $out/$corner.tsv w]
foreach macro $order {
    if {$corner eq "slow"} {
        set into   [worst $inputs($macro) slack_max]
        set out_of [worst $outputs($macro) slack_max]
        if {$into eq "" || $out_of eq ""} {
            puts "FAIL  $macro has no constrained setup path in or out"
            incr failures
            continue
        }
        puts $measured [join [list $macro $into $out_of] \t]
    } else {
        set hold [worst $sram_inputs($macro) slack_min]
        if {$hold eq ""} {
            puts "FAIL  $macro has no constrained hold check at its SRAM inputs"
            incr failures
            continue
        }
        set cells {}
        foreach pin $sram_inputs($macro) {
            lappend cells {*}[hold_cells $pin]
        }
        puts $measured [join [list $macro $hold [llength [lsort -unique $cells]]] \t]
    }
}
close $measured

# Worst path of a stage at this corner: setup at the slow one, hold at the
# fast one. Empty where no path is timed.
proc stage_path {from to delay} {
    set options [list -path_delay $delay -to $to -group_path_count 1 -endpoint_path_count 1]
    if {$from ne ""} {
        lappend options -from $from
    }
    set worst {}
    foreach path [find_timing_paths {*}$options] {
        set slack [get_property $path slack]
        if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e29} continue
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [plain [get_property $path startpoint]] [plain [get_property $path endpoint]]]
        }
    }
    return $worst
}

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set lane_rows [dict create]
foreach lane $lanes {
    dict set lane_rows $lane [stage_path [dict get $ret_clocks $lane] [dict get $lane_data $lane] $delay]
}
set staged [open $out/${corner}_stages.tsv w]
foreach macro $order {
    set rows [list \
        [list request - [stage_path {} $req_data($macro) $delay]] \
        [list sram - [stage_path {} $sram_inputs($macro) $delay]] \
        [list read - [stage_path {} $rd_data($macro) $delay]]]
    foreach lane $lanes {
        lappend rows [list return $lane [stage_path $rd_clocks($macro) [dict get $ret_data $lane] $delay]]
    }
    foreach lane $lanes {
        lappend rows [list input $lane [dict get $lane_rows $lane]]
    }
    foreach row $rows {
        lassign $row stage lane path
        puts $staged [join [concat [list $macro $stage $lane] $path] \t]
    }
}
close $staged
set file [open $out/$corner.lanes w]
puts $file $lanes
close $file

set file [open $out/$corner.parasitics w]
puts $file $parasitics
close $file
if {$failures} {
    exit 1
}
if {$corner eq "slow"} {
    puts "setup slack of [llength $macros] macros written to $out/slow.tsv"
    exit 0
}

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

set rows {}
foreach file {slow fast} {
    set handle [open $out/$file.tsv]
    foreach line [split [string trim [read $handle]] \n] {
        lassign [split $line \t] macro first second
        dict set rows $macro $file [list $first $second]
    }
    close $handle
}
foreach macro $order {
    if {![dict exists $rows $macro slow] || ![dict exists $rows $macro fast]} {
        puts "FAIL  $macro is missing from the slow or the fast corner"
        exit 1
    }
}
set handle [open $out/slow.parasitics]
set slow_parasitics [string trim [read $handle]]
close $handle
if {"estimated" in [list $slow_parasitics $parasitics]} {
    set source "Parasitics are estimated from placement, not extracted, so the table serves development only."
} else {
    set source "Parasitics are extracted from the final layout ($slow_parasitics at the slow corner, $parasitics at the fast one)."
}

set text [open $out/bank_slack.txt w]
set header [format "%-10s %12s %12s %12s %10s" macro "setup in" "setup out" "hold (FF)" "hold cells"]
puts $header
puts $text $header
foreach macro $order {
    lassign [dict get $rows $macro slow] into out_of
    lassign [dict get $rows $macro fast] hold cells
    set line [format "%-10s %12.1f %12.1f %12.1f %10d" $macro $into $out_of $hold $cells]
    puts $line
    puts $text $line
}
close $text

set rst [open $out/bank_slack.rst w]
puts $rst "The table below gives, for each column bank and basis store, the worst setup"
puts $rst "slack at the slow corner (SS) of the paths into it, which end at its request"
puts $rst "registers and SRAM inputs, and of the paths out of it, which start at the SRAM"
puts $rst "outputs and its read registers. It also gives the worst hold slack at the SRAM"
puts $rst "inputs at the fast corner (FF) and the number of hold cells on those inputs."
puts $rst "All figures are taken in the functional mode."
puts $rst $source
puts $rst "The SRAM views are abstract models with a typical corner only, so every"
puts $rst "figure is an estimate."
puts $rst ""
puts $rst ".. list-table:: Worst slack by bank (ps)"
puts $rst "   :header-rows: 1"
puts $rst ""
puts $rst "   * - Macro"
puts $rst "     - Setup in (SS)"
puts $rst "     - Setup out (SS)"
puts $rst "     - Hold at SRAM inputs (FF)"
puts $rst "     - Hold cells"
foreach macro $order {
    lassign [dict get $rows $macro slow] into out_of
    lassign [dict get $rows $macro fast] hold cells
    puts $rst "   * - [string totitle [lindex $macro 0]] [lindex $macro 1]"
    puts $rst [format "     - %.1f" $into]
    puts $rst [format "     - %.1f" $out_of]
    puts $rst [format "     - %.1f" $hold]
    puts $rst "     - $cells"
}

# --------------------------------------------------------------------------
# Stages of the read pipeline
# --------------------------------------------------------------------------

set stage_labels {
    request "request reg -> bank_req"
    sram    "bank_req -> SRAM"
    read    "SRAM -> bank_rd"
    return  "bank_rd -> ret"
    input   "ret -> lane input reg"
}
set lane_lists {}
foreach file {slow fast} {
    set handle [open $out/$file.lanes]
    lappend lane_lists [string trim [read $handle]]
    close $handle
}
if {[lindex $lane_lists 0] ne [lindex $lane_lists 1]} {
    puts "FAIL  lanes [lindex $lane_lists 0] at the slow corner, [lindex $lane_lists 1] at the fast one"
    exit 1
}
set stage_rows [dict create]
foreach file {slow fast} {
    set handle [open $out/${file}_stages.tsv]
    foreach line [split [string trim [read $handle]] \n] {
        set fields [split $line \t]
        lassign $fields macro stage lane
        if {[llength $fields] == 6} {
            dict set stage_rows [list $macro $stage $lane] $file [lrange $fields 3 5]
        }
    }
    close $handle
}

set expected {}
foreach macro $order {
    foreach stage {request sram read} {
        lappend expected [list $macro $stage -]
    }
    foreach stage {return input} {
        foreach lane $lanes {
            lappend expected [list $macro $stage $lane]
        }
    }
}

# The worst slack into and out of each macro fails as well when negative;
# it also covers the paths out of the basis stores to the drain return.
set stage_failures {}
foreach macro $order {
    lassign [dict get $rows $macro slow] into out_of
    lassign [dict get $rows $macro fast] hold
    foreach figure [list $into $out_of $hold] what {"setup slack into it at SS" "setup slack out of it at SS"
                                                     "hold slack at its SRAM inputs at FF"} {
        if {$figure < 0} {
            lappend stage_failures [format "%s: %s %.1f ps" $macro $what $figure]
        }
    }
}
set lines {}
lappend lines ""
lappend lines "Slack by stage of the read pipeline (specification 4.3), setup at SS and hold at FF (ps);"
lappend lines "the last stage is the lane's own and the same for every macro"
lappend lines [format "%-10s %-24s %4s %10s %10s  %s" macro stage lane "setup SS" "hold FF" "worst hold path"]
foreach key $expected {
    lassign $key macro stage lane
    set label [dict get $stage_labels $stage]
    set figures {}
    foreach file {slow fast} {
        if {[dict exists $stage_rows $key $file]} {
            lappend figures [dict get $stage_rows $key $file]
        } else {
            lappend figures {}
            lappend stage_failures [format "%s, %s%s: no timed %s path" $macro $label \
                [expr {$lane eq "-" ? "" : ", lane $lane"}] [dict get {slow "setup" fast "hold"} $file]]
        }
    }
    lassign $figures setup hold
    foreach figure [list $setup $hold] check {setup hold} corner {SS FF} {
        if {$figure ne "" && [lindex $figure 0] < 0} {
            lappend stage_failures [format "%s, %s%s: %s slack %.1f ps at %s, %s -> %s" $macro $label \
                [expr {$lane eq "-" ? "" : ", lane $lane"}] $check [lindex $figure 0] $corner \
                [lindex $figure 1] [lindex $figure 2]]
        }
    }
    lappend lines [format "%-10s %-24s %4s %10s %10s  %s" $macro $label $lane \
        [expr {$setup eq "" ? "missing" : [format %.1f [lindex $setup 0]]}] \
        [expr {$hold eq "" ? "missing" : [format %.1f [lindex $hold 0]]}] \
        [expr {$hold eq "" ? "" : "[lindex $hold 1] -> [lindex $hold 2]"}]]
}
set text [open $out/bank_slack.txt a]
foreach line $lines {
    puts $line
    puts $text $line
}
close $text

set stages_tsv [open $out/stages.tsv w]
puts $stages_tsv [join {macro stage lane setup_ss setup_start setup_end hold_ff hold_start hold_end} \t]
foreach key $expected {
    set row $key
    foreach file {slow fast} {
        set figure [expr {[dict exists $stage_rows $key $file] ? [dict get $stage_rows $key $file] : {{} {} {}}}]
        set row [concat $row $figure]
    }
    puts $stages_tsv [join $row \t]
}
close $stages_tsv

puts $rst ""
puts $rst "The next table gives, for each column bank and basis store, the worst setup"
puts $rst "slack at SS and hold slack at FF of each stage of the read pipeline"
puts $rst "(specification, section 4.3): from the requesters' request registers to"
puts $rst "``bank_req``, from ``bank_req`` to the SRAM inputs, from the SRAM to the read"
puts $rst "register ``bank_rd``, and for each lane from ``bank_rd`` to the crossbar's"
puts $rst "return register ``ret`` of that lane and from ``ret`` to the lane's input"
puts $rst "register. The first three stages are taken over every path that ends at"
puts $rst "the stage's registers or pins, the return stage over the paths from the"
puts $rst "macro's ``bank_rd`` registers, and the last stage, which is the lane's own"
puts $rst "and the same for every macro, over the paths from ``ret`` to the lane's"
puts $rst "input register."
puts $rst ""
puts $rst ".. list-table:: Slack by stage of the read pipeline (ps)"
puts $rst "   :header-rows: 1"
puts $rst ""
puts $rst "   * - Macro"
puts $rst "     - Stage"
puts $rst "     - Lane"
puts $rst "     - Setup (SS)"
puts $rst "     - Hold (FF)"
foreach key $expected {
    lassign $key macro stage lane
    puts $rst "   * - [string totitle [lindex $macro 0]] [lindex $macro 1]"
    puts $rst "     - [string map {-> to} [dict get $stage_labels $stage]]"
    puts $rst "     - [expr {$lane eq "-" ? "" : $lane}]"
    foreach file {slow fast} {
        if {[dict exists $stage_rows $key $file]} {
            puts $rst [format "     - %.1f" [lindex [dict get $stage_rows $key $file] 0]]
        } else {
            puts $rst "     - missing"
        }
    }
}
close $rst
puts "table written to $out/bank_slack.txt, $out/stages.tsv and $out/bank_slack.rst"

foreach failure $stage_failures {
    puts "FAIL  $failure"
}
if {[llength $stage_failures]} {
    puts "FAIL  [llength $stage_failures] figures missing or negative ([llength $expected] stage rows and 3 figures of each of [llength $order] macros)"
    exit 1
}
puts "PASS  [llength $expected] stage rows of [llength $order] macros and [llength $lanes] lanes, every setup and hold slack at or above 0"
