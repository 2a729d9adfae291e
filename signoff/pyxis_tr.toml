# ============================================================================
# pyxis_tr.toml  Sign-off configuration of the Pyxis-TR top
# ============================================================================

include  = "signoff/pyxis_tr.limits.toml"
design   = "designs/pyxis_tr.json"
patience = 3

[files]
synth = "build/pyxis_tr/1_synth.v"
odb   = "build/pyxis_tr/final.odb"
gds   = "build/pyxis_tr/final.gds"

# ============================================================================
# Hardened tile
# ============================================================================

# CI judges the top before the tile is routed, with -D tile_views=placed_views
[vars]
tile_views = "views"

[[macro]]
name = "pyxis_tile"
lef  = "build/pyxis_tile/$tile_views/pyxis_tile.lef"
gds  = "build/pyxis_tile/final.gds"
lib  = { slow = "build/pyxis_tile/$tile_views/pyxis_tile_ss.lib", typical = "build/pyxis_tile/$tile_views/pyxis_tile_tt.lib", fast = "build/pyxis_tile/$tile_views/pyxis_tile_ff.lib" }

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/pyxis_tr/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pyxis_tr/shift.sdc"]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through the two-flop reset_sync of each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "fabric_rst_n"]
modes  = ["shift"]
reason = "scan_en holds every reset_sync output inactive during shift, so the raw resets reach no chain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.request"]
to     = ["u_control.u_request_sync.first_stage*"]
reason = "four-phase request from the fabric domain into the compute domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.acknowledge"]
to     = ["u_control.u_acknowledge_sync.first_stage*"]
reason = "four-phase acknowledge from the compute domain back to the fabric domain"

# Reset view: u_fabric_compute_reset.second_stage to
# u_control.u_ahb_slave.u_compute_reset_sync.first_stage. rst_n clears the
# view asynchronously and it resets nothing in the fabric domain, so the
# AHB-Lite slave takes it through this sync_cell before any decision. Both
# ends are on fabric_clk and the crossing search does not follow a reset
# through an asynchronous clear, so an entry here matches no crossing and
# fails. make reset-view checks that the view reaches only this first stage.

[[crossing]]
scheme = "qualified"
from   = ["u_control.request_address*", "u_control.request_write*", "u_control.request_data*"]
reason = "held while the request is high, and sampled only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_control.read_data*"]
reason = "held until the request falls, and sampled only after the synchronized acknowledge"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, "g_tile*.u_tile/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched after the floorplan; the RTL ties scan_out low, leaves scan_in unread and ties each tile's scan_in low, which the stitched chains drive and which functional mode holds at its RTL value"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "hmastlock", "htrans[0]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[30]", "hwdata[31]"]
reason = "the AHB-Lite slave takes single transfers and ignores burst, protection and lock; SEQ and NONSEQ are taken alike; no register of the map has bits 13 to 15 or 30 and 31"

[[allow]]
what   = "constant_output"
names  = ["hrdata[31]"]
reason = "bit 31 reads 0 in every register of the map: the ID is 0x5059_5452 and every other register leaves it reserved"

# ============================================================================
# Port drivers, loads and scan budgets
# ============================================================================

[[timing.port]]
name   = ["clk", "fabric_clk", "west_*", "slot_*", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hready", "hwdata*", "scan_en", "scan_in*", "rst_n", "fabric_rst_n"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = ["east_*", "hreadyout", "hresp", "hrdata*", "scan_out*"]
load_ff = 3

[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.376]            # 40% of the compute period

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.376]

[[timing.port]]
name     = ["scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 4.0]              # 40% of the shift period

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 4.0]

# Shift mode keeps the functional budgets on the functional ports, which the
# tester does not drive while shifting.
[[timing.port]]
name     = ["west_*"]
modes    = ["shift"]
input_ns = [0.0, 0.42]

[[timing.port]]
name      = ["east_*"]
modes     = ["shift"]
output_ns = [0.0, 0.42]

[[timing.port]]
name     = ["slot_*"]
modes    = ["shift"]
input_ns = [0.0, 0.33]

[[timing.port]]
name      = ["h*"]
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# ============================================================================
# Coverage
# ============================================================================

# A tile's Gardner sum is at most 97,665 in magnitude, so |F + P| is at most
# 8,191 + 16 x 97,665 = 1,570,831 for every KP_SHIFT, below 2^21 - 1.
[[coverage.exclude]]
module = "pyxis_timing_loop"
text   = ["step_sum < STEP_MIN"]
reason = "no error sum reaches the lower step limit: |F + P| is at most 1,570,831 against 2,097,151"
