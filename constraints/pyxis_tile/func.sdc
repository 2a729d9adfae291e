# ============================================================================
# func.sdc  Functional mode
# ============================================================================

set here [file dirname [info script]]

source [file join $here clocks_func.sdc]
source [file join $here derates.sdc]

# Scan shift is off in functional mode. Shift paths are timed in shift.sdc.
set_case_analysis 0 [get_ports scan_en]

source [file join $here drivers.sdc]
source [file join $here ports.sdc]
source [file join $here scan_func.sdc]
