# ============================================================================
# ports.sdc  Port loads and budgets of pyxis_tr
# ============================================================================

set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric  [at_mean_arrival fabric_clk]

# ----------------------------------------------------------------------------
# West samples
# ----------------------------------------------------------------------------
set west_inputs [get_ports west_*]
set_input_delay {*}$compute -max 420 $west_inputs
set_input_delay {*}$compute -min 0   $west_inputs

# ----------------------------------------------------------------------------
# Slot strobe
# ----------------------------------------------------------------------------
set slot_inputs [get_ports slot_*]
set_input_delay {*}$compute -max 330 $slot_inputs
set_input_delay {*}$compute -min 0   $slot_inputs

# ----------------------------------------------------------------------------
# East outputs
# ----------------------------------------------------------------------------
set east_outputs [get_ports east_*]
set_output_delay {*}$compute -max 420 $east_outputs
set_output_delay {*}$compute -min 0   $east_outputs

# ----------------------------------------------------------------------------
# AHB-Lite slave
# ----------------------------------------------------------------------------
set ahb_inputs  [get_ports -filter "direction == input"  h*]
set ahb_outputs [get_ports -filter "direction == output" h*]
set_input_delay  {*}$fabric -max 1250 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The tester owns these pins, so each gets 40% of its chain's clock period in
# every mode. The last chain carries the fabric domain and is timed on
# fabric_clk, the others on clk.
set fabric_chain   [expr {[llength [get_ports scan_in*]] - 1}]
set compute_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set fabric_budget  [expr {0.4 * [get_property [get_clocks fabric_clk] period]}]

set compute_scan_inputs  {}
set compute_scan_outputs {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend compute_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend compute_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_input  [get_ports "scan_in\[$fabric_chain\]"]
set fabric_scan_output [get_ports "scan_out\[$fabric_chain\]"]

set_input_delay  {*}$compute -max $compute_budget $compute_scan_inputs
set_input_delay  {*}$compute -min 0               $compute_scan_inputs
set_output_delay {*}$compute -max $compute_budget $compute_scan_outputs
set_output_delay {*}$compute -min 0               $compute_scan_outputs
set_input_delay  {*}$fabric  -max $fabric_budget  $fabric_scan_input
set_input_delay  {*}$fabric  -min 0               $fabric_scan_input
set_output_delay {*}$fabric  -max $fabric_budget  $fabric_scan_output
set_output_delay {*}$fabric  -min 0               $fabric_scan_output
