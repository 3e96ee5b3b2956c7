// ============================================================================
// lint/verilator.vlt : project-wide lint waivers
// ============================================================================

`verilator_config

// Shared package constants are used by some units only
lint_off -rule UNUSEDPARAM -file "*ie_pkg.sv"
lint_off -rule DECLFILENAME
