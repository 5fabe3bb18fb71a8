`verilator_config
// ==========================================================================
// lint.vlt  lint waivers of the lane
// ==========================================================================

// ID names the lane instance; no logic of the lane depends on it.
lint_off -rule UNUSEDPARAM -file "*rtl/lane.sv" -match "*'ID'*"
