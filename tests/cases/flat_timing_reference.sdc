# ============================================================================
# flat_timing_reference.sdc  Sign-off SDC excerpt with another budget reference
# ============================================================================
# Stands in for sign-off's effective SDC of func at SS in flat-timing-bad. The
# clk budgets count from the register that the fast corner picks, not the one
# that the slow corner picks, so the flat session's reference must not match.
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {east_yq[51]$_SDFF_PN0_/CLK}] [get_ports {west_xi[0]}]
set_input_delay 0.420000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {east_yq[51]$_SDFF_PN0_/CLK}] [get_ports {west_xi[0]}]
set_input_delay 0.000000 -clock [get_clocks {fabric_clk}] -min -add_delay -reference_pin [get_pins {hrdata[13]$_SDFFE_PN0P_/CLK}] [get_ports {haddr[0]}]
set_input_delay 1.250000 -clock [get_clocks {fabric_clk}] -max -add_delay -reference_pin [get_pins {hrdata[13]$_SDFFE_PN0P_/CLK}] [get_ports {haddr[0]}]
