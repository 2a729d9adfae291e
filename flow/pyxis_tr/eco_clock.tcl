# ============================================================================
# eco_clock.tcl  Faster leaf drivers for the last clock-pin slew misses
# ============================================================================

# The tree's leaf split aims at 42 ps at SS on the placement estimate, and
# the routed leaves of the phase-cache entries can still end near the 60 ps
# that sign-off allows at TT (60.2 ps on 15_eco_vt of top-r23). A leaf with
# a pin above the limit less eco_clock_margin gets its driver's faster
# threshold voltage, which keeps every wire. This session lists the swaps,
# and eco_vt_apply.tcl makes them on the routed checkpoint.

source flow/pyxis_tr/eco_session.tcl

set eco_clock_input [expr {[info exists ::env(ECO_CLOCK_INPUT)] ? $::env(ECO_CLOCK_INPUT) : "15_eco_vt"}]

eco_open $build/$eco_clock_input.odb
set masters [eco_masters]
extract_routed eco_clock_before

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set clock_before [worst_clock_slew tt]
puts [format "eco_clock: before, setup %.1f ps, hold %.1f ps, clock-pin slew %.1f ps at TT at %s" \
  $setup_before $hold_before [lindex $clock_before 0] [get_full_name [lindex $clock_before 1]]]

# ============================================================================
# Leaf drivers
# ============================================================================

set faster {R L L SL}

proc faster_cell {cell} {
  global faster
  set ref [get_property $cell ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $ref -> base vt] || ![dict exists $faster $vt]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_[dict get $faster $vt]] 0]
}

set target  [expr {$clock_slew_limit - $eco_clock_margin}]
set misses  [clock_slew_misses $target tt]
set drivers {}
set listing [open [report_file eco_clock_targets.rpt] w]
puts $listing [format "clock pins above %.1f ps at TT: %d" $target [llength $misses]]
foreach miss $misses {
  lassign $miss slew pin
  set net    [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "eco_clock: [get_full_name $pin] has [llength $driver] drivers"
  }
  set cell [get_cells -of_objects $driver]
  puts $listing [format "%-70s %6.1f ps  driver %s (%s)" [get_full_name $pin] $slew \
    [get_full_name $cell] [get_property $cell ref_name]]
  dict set drivers [get_full_name $cell] $cell
}

# ============================================================================
# Swaps
# ============================================================================

set swaps {}
foreach {name cell} $drivers {
  set old    [get_property $cell ref_name]
  set master [faster_cell $cell]
  if {$master eq ""} {
    puts $listing "no faster cell for $name ($old)"
    continue
  }
  replace_cell $cell $master
  lappend swaps $name
}

set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set clock_after [worst_clock_slew tt]
puts $listing [format "after %d swaps: setup %.1f ps, hold %.1f ps, clock-pin slew %.1f ps at TT at %s" \
  [llength $swaps] $setup_after $hold_after [lindex $clock_after 0] [get_full_name [lindex $clock_after 1]]]
close $listing
puts [exec cat [report_file eco_clock_targets.rpt]]

# A faster leaf driver moves the leaf's arrival, so the stage stops if any
# slack went below zero or a clock pin is still over the limit.
if {$setup_after < 0 || $hold_after < 0} {
  error [format "eco_clock: the swaps leave setup %.1f ps and hold %.1f ps" $setup_after $hold_after]
}
if {[lindex $clock_after 0] > $clock_slew_limit} {
  error [format "eco_clock: clock-pin slew %.1f ps at TT is still over %.1f ps" [lindex $clock_after 0] $clock_slew_limit]
}

# The list names instances as the database does, for eco_vt_apply.tcl
set handle [open [report_file eco_clock_swaps.txt] w]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict get $masters $name] ne $master} {
    puts $handle [list $name [dict get $masters $name] $master]
  }
}
close $handle
