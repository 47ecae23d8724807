// ============================================================================
// lint.vlt
// Lint waivers for the snapshot unit
// ============================================================================

`verilator_config

// shared constants of other units
lint_off -rule UNUSEDPARAM -file "*sf_pkg.sv"

// device flip-flop models
lint_off -rule DECLFILENAME -file "*ecp5_ioff_sim.sv"
lint_off -rule UNUSEDPARAM -file "*ecp5_ioff_sim.sv"
lint_off -rule PROCASSINIT -file "*ecp5_ioff_sim.sv"

// device block RAM model
lint_off -rule DECLFILENAME -file "*ecp5_ram_sim.sv"
