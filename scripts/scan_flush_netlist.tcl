# ============================================================================
# scan_flush_netlist.tcl  Gate netlist of a placed database
# ============================================================================

if {![file exists $::env(DESIGN_FILE)]} {
  error "no database $::env(DESIGN_FILE)"
}
read_db $::env(DESIGN_FILE)
write_verilog $::env(NETLIST)
