// ============================================================================
// lint/verilator.vlt : project-wide lint waivers
// ============================================================================

`verilator_config

// Shared package constants are used by some units only
lint_off -rule UNUSEDPARAM -file "*ie_pkg.sv"
lint_off -rule DECLFILENAME

// Primitive black boxes of the Yosys ECP5 library
lint_off -file "*/ecp5/cells_bb.v"

// Unused outputs are left open by name on purpose
lint_off -rule PINCONNECTEMPTY

// The transport's reset copies are also read by its simulation-only checks
// (under `ifndef SYNTHESIS), which skip the cycles in reset
lint_off -rule SYNCASYNCNET -file "*xport/xport.sv" -lines 15-17
