# ============================================================================
# finish.tcl  Fill, supplies and final database of the top
# ============================================================================

source flow/pyxis_tr/session.tcl

# The routed or repaired checkpoint that make names
read_db $build/$::env(FINISH_INPUT).odb
set_thread_count $thread_count

# ============================================================================
# Fill and supplies
# ============================================================================

filler_placement $fill_cells
global_connect
check_supplies
check_placement -verbose

# ============================================================================
# Figures
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match FILLER* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set metrics [report_file final_metrics.txt]
set handle  [open $metrics w]
puts $handle [format "cells            %d"   $cells]
puts $handle [format "cell_area_um2    %.1f" $cell_area]
close $handle
puts [exec cat $metrics]

# ============================================================================
# Database and DEF
# ============================================================================

save_stage $build/final.odb
write_def $build/final.def
