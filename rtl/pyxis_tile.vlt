// ============================================================================
// pyxis_tile.vlt  Verilator lint waivers for the tile
// ============================================================================

`verilator_config

// Scan insertion connects the chain input after synthesis
lint_off -rule UNUSEDSIGNAL -file "*/pyxis_tile.sv" -match "*'scan_in'*"

// The generated table keeps phases and taps in ascending order
lint_off -rule ASCRANGE -file "*/pyxis_coefficients.svh"

// Group-propagate terms of spans that already reach bit 0 are not needed in
// the last prefix level and are removed by synthesis
lint_off -rule UNUSEDSIGNAL -file "*/pyxis_tile_adder.sv" -match "*'group_propagate'*"
