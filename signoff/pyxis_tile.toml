# ============================================================================
# pyxis_tile.toml  Sign-off configuration of the interpolator tile
# ============================================================================

include = "signoff/pyxis_tile.limits.toml"
design  = "designs/pyxis_tile.json"

[files]
synth = "build/pyxis_tile/1_synth.v"
odb   = "build/pyxis_tile/final.odb"
gds   = "build/pyxis_tile/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/pyxis_tile/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pyxis_tile/shift.sdc"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched after the floorplan; the RTL ties scan_out low"

# ============================================================================
# Port budgets of the tile
# ============================================================================

[[timing.port]]
name     = ["win_samples*", "win_valid", "rst_n"]
input_ns = [0.0, 0.55]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = ["win_phase*", "win_preamble"]
input_ns = [0.0, 0.33]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["res_*", "ted_*"]
output_ns = [0.0, 0.6]
load_ff   = 3

[[timing.port]]
name     = ["scan_in"]
modes    = ["func"]
input_ns = [0.0, 0.55]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = ["scan_in"]
modes    = ["shift"]
input_ns = [0.0, 2.5]              # a quarter of the shift period
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.6]
load_ff   = 3

[[timing.port]]
name      = ["scan_out"]
modes     = ["shift"]
output_ns = [0.0, 2.5]             # a quarter of the shift period
load_ff   = 3

[[timing.port]]
name   = ["clk", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"
