# ==========================================================================
# synth.tcl  gatesyn synthesis of trakai_rla
# ==========================================================================

# gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC
lassign $argv out_dir file_list sdc_file
foreach name {out_dir file_list sdc_file} {
    if {[set $name] eq ""} { error "synth.tcl: usage OUT_DIR FILE_LIST SDC" }
}
foreach path [list $file_list $sdc_file] {
    if {![file exists $path]} { error "synth.tcl: $path is missing" }
}

set_thread_count 4

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# Slow corner, LVT. The cell libraries come first since the first sets the
# units (ps, fF), and the SRAM views are in ns and pF.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
               SEQ_LVT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_$group
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the later
# swap to SDFH. The rest is the platform's own list.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

set sources {}
foreach line [split [string trim [read [open $file_list]]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}

# Keep constant and equal registers: the sign-off check of the RTL pairs
# registers by name and cannot follow merged ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n cfg_rst_n}

read_rtl -top trakai_rla {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

file mkdir $out_dir
synthesize -stages $out_dir/stages

report_results
report_results                 > $out_dir/results.txt
report_cell_usage              > $out_dir/cells.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
report_checks -path_count 20   > $out_dir/paths.txt

write_netlist $out_dir/trakai_rla.v
