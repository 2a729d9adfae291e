# ============================================================================
# renamed_input.tcl  Placed tile with an input the SDC no longer finds
# ============================================================================

read_db $::env(SOURCE_FILE)
set block [ord::get_db_block]

# The SDC budgets win_phase and win_preamble together, so the rename leaves the
# constraint standing on the other ports with only a warning.
[$block findBTerm win_preamble] rename win_preamble_n

write_db $::env(CASE_FILE)
