# ============================================================================
# eco_route.tcl  Detailed route of a buffer ECO round
# ============================================================================

# The buffer ECO (eco_buffer.tcl) leaves the nets to route without wires
# and with guides; detail_route.tcl routes them (ROUTE_INPUT, ROUTE_OUTPUT,
# ROUTE_TAG) and hands on an input with nothing to route.

source flow/pyxis_tr/detail_route.tcl
