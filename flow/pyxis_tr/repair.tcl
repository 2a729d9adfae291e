# ============================================================================
# repair.tcl  Design and timing repair of the placed top
# ============================================================================

source flow/pyxis_tr/session.tcl

open_top $build/5_global.odb $repair_corners $repair_vts
read_sdc $func_sdc
set_max_fanout $repair_max_fanout [current_design]
top_parasitics

# ============================================================================
# Electrical repair
# ============================================================================

hold_cells 0
repair_design -max_utilization $max_repair_utilization

# ============================================================================
# Setup repair
# ============================================================================

top_parasitics
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_repair_utilization

# ============================================================================
# Hold repair at the ports
# ============================================================================

# Clocks are still ideal, so only paths from input ports with a zero minimum
# delay miss here, and their buffers stay valid after the tree.
top_parasitics
hold_cells 1
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_repair_utilization

# ============================================================================
# Port buffers
# ============================================================================

# Sign-off wants a buffer at every digital port. Twelve ports of run top-r13
# were wired straight to registers or gates (fabric_rst_n, haddr[1:0],
# hready, hreadyout and seven more); the others had repair or hold buffers.
# After the repairs, each signal port whose net still reaches logic gets a
# buffer of its own; clock ports and ports that reach buffers alone keep
# theirs. Unread inputs reach nothing and stay as they are. Ahead of the
# repairs this step buffered 2,116 ports, most of which repair buffers
# anyway.
set block [ord::get_db_block]
set port_buffer_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  # Verilog keeps instances and wires in one name space, so the buffer and
  # its new net take different names.
  set name [string trimright [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _] _]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
      -buffer_name port_buffer_$name -net_name port_net_$name
  } else {
    insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] \
      -buffer_name port_buffer_$name -net_name port_net_$name
  }
  incr port_buffer_count
  puts "repair: buffered port [$bterm getName]"
}
puts "repair: $port_buffer_count ports buffered"

top_parasitics
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage $build/6_repair.odb
