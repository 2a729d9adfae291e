# ============================================================================
# views.sdc  Constraints for the tile's Liberty views
# ============================================================================

set here [file dirname [info script]]

source [file join $here clocks_func.sdc]
source [file join $here derates.sdc]
source [file join $here ports.sdc]
source [file join $here scan_func.sdc]
