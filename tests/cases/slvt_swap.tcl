# ============================================================================
# slvt_swap.tcl  Placed tile with its RVT cells moved to SLVT
# ============================================================================

read_db $::env(SOURCE_FILE)
set block [ord::get_db_block]
set db    [ord::get_db]

# Each RVT master has an SLVT twin of the same footprint in the tile's
# libraries, so the swap leaves the placement legal.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "swapped $swapped cells to SLVT"

write_db $::env(CASE_FILE)
