# ============================================================================
# flow.sdc  Implementation constraints, scan enable free
# ============================================================================

set here [file dirname [info script]]

source [file join $here clocks_func.sdc]
source [file join $here derates.sdc]
source [file join $here drivers.sdc]
source [file join $here ports.sdc]
source [file join $here scan_func.sdc]

# scan_en is left without case analysis here, so that placement and repair see
# the shift paths (SI pins) and get hold buffers on them. The enable changes
# only between shift and capture, both at the 10 ns shift clock, so its paths
# are held to half that period instead of the functional cycle. Timed at
# 941 ps, its 570 loads were buffered as one long chain.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_max_delay 5000 -from [get_ports scan_en]
