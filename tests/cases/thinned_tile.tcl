# ============================================================================
# thinned_tile.tcl  Filled tile with a sixth of its logic removed
# ============================================================================

read_db $::env(SOURCE_FILE)
set block [ord::get_db_block]

# Every sixth combinational cell goes, flops and clock gates stay
set removed 0
set index 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|TAPCELL)} $master]} {
    continue
  }
  if {[incr index] % 6 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed cells"

# Each flavour's implant needs fillers of its own
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

write_db $::env(CASE_FILE)
