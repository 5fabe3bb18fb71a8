# ==========================================================================
# trakai_rla.sdc  timing constraints of trakai_rla, every mode
# ==========================================================================

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Sign-off names the mode (func, capture or shift) in MODE. The layout flow
# names none and gets "flow": functional clocks with scan_en and test_mode
# free, so that shift paths through the clock gates get hold repair.
set mode flow
foreach name {MODE SIGNOFF_MODE} {
    if {[info exists ::$name]} {
        set mode [set ::$name]
        break
    } elseif {[info exists ::env($name)]} {
        set mode $::env($name)
        break
    }
}
if {$mode ni {flow func capture shift}} {
    error "trakai_rla.sdc: unknown mode $mode"
}

set_units -time ps -capacitance fF

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

if {$mode eq "shift"} {
    # The chip's clock controller bypasses its divider in shift and drives
    # both ports with one 10 ns test clock.
    create_clock -name clk     -period 10000 [get_ports clk]
    create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
} else {
    # The 1,150 MHz grade: 869 ps
    create_clock -name clk -period 869 [get_ports clk]
    # cfg_clk comes from the chip's divider and rises with every second
    # rising edge of clk, so the two domains are timed together.
    create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 2 \
        [get_ports cfg_clk]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The two clock ports may be 25 ps apart at the block boundary, which adds to
# every path between the domains.
set_clock_uncertainty -setup 55 -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 55 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold  33 -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_clock_uncertainty -hold  33 -from [get_clocks cfg_clk] -to [get_clocks clk]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views hold a typical corner only.
set_timing_derate -cell_delay -early 0.90 \
    [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -cell_delay -late  1.10 \
    [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

# Test pins by mode (scan_en, test_mode): func 0 0, capture 0 1, shift 1 1.
# The layout flow leaves both free.
if {$mode ne "flow"} {
    set shift_enable [expr {$mode eq "shift"}]
    set test_enable  [expr {$mode ne "func"}]

    # scan_en selects the scan path of every flop, in shift alone.
    set_case_analysis $shift_enable [get_ports scan_en]

    # test_mode holds every SRAM disabled, in capture and shift.
    set_case_analysis $test_enable [get_ports test_mode]
}

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------

set chan_inputs  [get_ports {chan_tdata* chan_tuser chan_tlast chan_tvalid}]
set chan_outputs [get_ports chan_tready]
set prec_inputs  [get_ports prec_tready]
set prec_outputs [get_ports {prec_tdata* prec_tuser prec_tlast prec_tvalid}]
set cfg_inputs   [get_ports {cfg_rst_n cfg_awvalid cfg_awaddr* cfg_wvalid cfg_wdata*
                             cfg_wstrb* cfg_bready cfg_arvalid cfg_araddr* cfg_rready}]
set cfg_outputs  [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp* cfg_arready
                             cfg_rvalid cfg_rdata* cfg_rresp*}]
set other_inputs [get_ports {rst_n scan_en test_mode scan_in*}]
set other_outputs [get_ports scan_out*]

# Budgets in ps: 3.0 ns for every port in shift, else by interface
if {$mode eq "shift"} {
    set chan_budget   3000
    set prec_budget   3000
    set cfg_budget    3000
    set other_budget  3000
} else {
    set chan_budget   400
    set prec_budget   450
    set cfg_budget    1000
    # half the 869 ps period
    set other_budget  434.5
}

# Channel stream
set_input_delay  {*}$core   -max $chan_budget  $chan_inputs
set_input_delay  {*}$core   -min 0             $chan_inputs
set_output_delay {*}$core   -max $chan_budget  $chan_outputs
set_output_delay {*}$core   -min 0             $chan_outputs

# Output stream
set_input_delay  {*}$core   -max $prec_budget  $prec_inputs
set_input_delay  {*}$core   -min 0             $prec_inputs
set_output_delay {*}$core   -max $prec_budget  $prec_outputs
set_output_delay {*}$core   -min 0             $prec_outputs

# Configuration slave
set_input_delay  {*}$config -max $cfg_budget   $cfg_inputs
set_input_delay  {*}$config -min 0             $cfg_inputs
set_output_delay {*}$config -max $cfg_budget   $cfg_outputs
set_output_delay {*}$config -min 0             $cfg_outputs

# Reset, test and scan
set_input_delay  {*}$core   -max $other_budget $other_inputs
set_input_delay  {*}$core   -min 0             $other_inputs
set_output_delay {*}$core   -max $other_budget $other_outputs
set_output_delay {*}$core   -min 0             $other_outputs

# The test pins are held constant in func and capture, and timed on the
# 10 ns test clock in shift. The layout flow times them on the 869 ps clock
# to repair hold in the scan paths; there they get the whole period, so
# that setup repair is not spent on the scan enable's fan-out to every flop
# and clock gate, which no sign-off mode times at speed.
if {$mode eq "flow"} {
    set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
}
