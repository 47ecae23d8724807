// ============================================================================
// lint.vlt
// Lint waivers for the finder unit
// ============================================================================

`verilator_config

// constants of other units
lint_off -rule UNUSEDPARAM -file "*sf_pkg.sv"

// stimulus of the fill testbench changes with the clock edge
lint_off -rule INITIALDLY -file "*tb_height_fill.sv"
