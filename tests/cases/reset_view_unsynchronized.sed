# ============================================================================
# reset_view_unsynchronized.sed  Slave decides on the raw compute reset view
# ============================================================================

s/!compute_ready/!fabric_compute_reset_n/g
s/REQUEST \&\& compute_ready/REQUEST \&\& fabric_compute_reset_n/
