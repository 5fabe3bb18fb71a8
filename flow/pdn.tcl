# ==========================================================================
# pdn.tcl  power grid from M1 rails to the M8 and M9 supply pins
# ==========================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# The chip's bumps stand in rows 50 um apart, and the banks north of the
# last row draw 1.5 mW each. At a 21.6 um pitch on M8 and M9 that band
# dropped 4.3% of the supply, nearly all of it across the straps between
# bump and bank. M8 and M9 carry power alone, so their pairs stand at 5.4
# um, which is as close as the wide-metal spacing of 1.0 um lets 1.6 um
# straps go, and every bump still lands on a strap of its net.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.200 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 5.4  -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 5.4  -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between M6 and M7 stand 34 nm apart where the rules ask
# for 45, and those between M8 and M9 break the GDS wire check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# The SRAM supply pins run on M4 across the whole macro; the core grid's M5
# straps pass over them.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} \
    -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid sram -layers {M4 M5}
