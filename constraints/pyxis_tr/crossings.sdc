# ============================================================================
# crossings.sdc  Clock-domain crossings and asynchronous resets
# ============================================================================

set compute_period [get_property [get_clocks clk] period]
set fabric_period  [get_property [get_clocks fabric_clk] period]

# ----------------------------------------------------------------------------
# Handshake between fabric_clk and clk
# ----------------------------------------------------------------------------
# The request enters the compute domain through a sync_cell, and the held
# address, data and direction are sampled only after the synchronized request
# is seen. Bound the paths to one compute period so that every bit settles
# before the synchronizer output can select it.
set_max_delay $compute_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks clk]

# The synchronizer and the four-phase protocol absorb any early arrival, and
# the two clocks have no fixed phase, so a hold check has no meaning here.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks clk]

# The acknowledge returns through a sync_cell on fabric_clk, and the read data
# register is held until the request falls. Bound the paths to one fabric
# period so that the data are stable when the synchronized acknowledge
# completes the transfer.
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fabric_clk]

# As above, hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fabric_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n asserts asynchronously at the compute reset_sync and at its copy on
# fabric_clk, and leaves reset through their two flops. Bound the raw net to
# one compute period so that both synchronizers see the edge within one cycle
# of each other, well inside the 10 ns minimum reset length.
set_max_delay $compute_period -ignore_clock_latency -from [get_ports rst_n]

# Release is re-timed by the synchronizer, so the raw reset has no hold check.
set_false_path -hold -from [get_ports rst_n]

# fabric_rst_n asserts asynchronously at the fabric reset_sync. Bound the raw
# net to one fabric period, well inside the 20 ns minimum reset length.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fabric_rst_n]

# Release is re-timed by the synchronizer, so the raw reset has no hold check.
set_false_path -hold -from [get_ports fabric_rst_n]
