# ============================================================================
# unconstrained_output.tcl  Placed tile with an unbudgeted output port
# ============================================================================

read_db $::env(SOURCE_FILE)
set block [ord::get_db_block]

# A new port on the first flop output, which no output delay names
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    break
  }
}
foreach iterm [$inst getITerms] {
  if {[$iterm isOutputSignal]} {
    set net [$iterm getNet]
  }
}
set port [odb::dbBTerm_create $net spare_out]
$port setIoType OUTPUT

write_db $::env(CASE_FILE)
