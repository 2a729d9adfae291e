# ============================================================================
# shift.sdc  Scan shift mode
# ============================================================================

set here [file dirname [info script]]

source [file join $here clocks_shift.sdc]
source [file join $here derates.sdc]

# The tester holds scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

source [file join $here drivers.sdc]
source [file join $here ports.sdc]
source [file join $here scan_shift.sdc]
