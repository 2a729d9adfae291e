# ============================================================================
# cts.tcl  Clock tree, post-tree repair and legal placement
# ============================================================================

source flow/common.tcl

open_stage $build/7_placed.odb $repair_corners $repair_vts
read_sdc constraints/$level/flow.sdc

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# ============================================================================
# Port buffers
# ============================================================================

# Repair left a few ports wired straight to logic (win_phase into its
# comparators, and scan_out, which also feeds the capture logic). Each such
# port gets a buffer of its own, so that the top sees one known pin load and
# drive at every port.
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$bterm getName] eq $clock_port} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  # The buffer and its net take different names, since Verilog keeps
  # instances and wires in one name space.
  set name   [string trimright [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _] _]
  set buffer port_buffer_$name
  set wire   port_net_$name
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name $buffer -net_name $wire
  } else {
    insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] -buffer_name $buffer -net_name $wire
  }
  lappend port_buffers [get_cells $buffer*]
  puts "cts: buffered port [$bterm getName]"
}

# The platform estimates clock wires at 51 ohm/um, against 19 on M5, which
# the tree is routed on, so the tree would be sized for a wire that is not there.
set_wire_rc -clock -layer $clock_wire_layer

# ============================================================================
# Clock tree
# ============================================================================

# Dummy loads are left out, because the builder picks an RVT inverter for them
# from the Liberty and then finds no master for it (CTS-0118).
clock_tree_synthesis \
  -buf_list   $cts_buffers \
  -root_buf   $cts_root_buffer \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts

detailed_placement
check_placement -verbose

# ============================================================================
# Post-tree constraints
# ============================================================================

# Port budgets count from the mean clock arrival, which exists only now. The
# constraints are read again so that every port delay takes its reference pin.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/$level/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Setup and hold repair
# ============================================================================

# Setup repair would take the port buffers out again. Hold repair must be
# free to put delay ahead of them, where RSZ-3009 stops it on a held cell.
set_dont_touch $port_buffers
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $max_repair_utilization
unset_dont_touch $port_buffers

estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $max_repair_utilization

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage $build/8_cts.odb
