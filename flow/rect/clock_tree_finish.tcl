# ==========================================================================
# clock_tree_finish.tcl  the L's tree finish, then SRAM hold cells
# ==========================================================================

source [file join [file dirname [info script]] .. clock_tree_finish.tcl]
source [file join [file dirname [info script]] sram_hold_cells.tcl]
