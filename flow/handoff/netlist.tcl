# ============================================================================
# netlist.tcl  Gate-level netlist with supply pins
# ============================================================================

source flow/common.tcl

set output $::env(NETLIST_OUT)
file mkdir [file dirname $output]

read_db $build/final.odb

# The same cells as the plain netlist of the views, which leaves out fill
# and taps, so that the two differ only in their supply connections.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $physical $output.partial
file rename -force $output.partial $output
