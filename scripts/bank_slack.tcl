# ==========================================================================
# bank_slack.tcl  worst slack into and out of every bank
# ==========================================================================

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
        } elseif {$stage eq "rd_" && [get_property $pin direction] eq "output"} {
            lappend outputs($macro) $pin
        }
    }
}
foreach macro $macros {
    if {"bank_req_" ni $stages($macro) || "rd_" ni $stages($macro)} {
        puts "FAIL  $macro has no bank_req or no read registers"
        exit 1
    }
}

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
close $rst
puts "table written to $out/bank_slack.txt and $out/bank_slack.rst"
