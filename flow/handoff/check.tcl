# ============================================================================
# check.tcl  Read-back of the hand-off views at one mode and corner
# ============================================================================

source flow/handoff/session.tcl

set folder   $::env(HANDOFF_DIR)
set figures  $::env(FIGURES)
set work     $::env(CHECK_WORK)
set tile     pyxis_tile
file mkdir $work

# The figures of the final database must come back within this margin
set slack_margin 0.05

# ============================================================================
# Inputs
# ============================================================================

set lef     $folder/$level/$level.lef
set liberty $folder/$level/${level}_$tag.lib
set netlist $folder/$level/$level.v
set spef    $folder/$level/${level}_$tag.spef
set sdc     $folder/$level/${level}_${mode}_$tag.sdc
set needed  [concat [cell_lefs {LVT RVT SLVT}] [list $lef $liberty $netlist $spef $sdc $figures]]
if {$level eq "pyxis_tr"} {
  set tile_lef     $folder/$tile/$tile.lef
  set tile_liberty $folder/$tile/${tile}_$tag.lib
  lappend needed $tile_lef $tile_liberty
}
set missing {}
foreach file $needed {
  if {![file readable $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  stop inputs "[llength $missing] files missing or empty: [lrange $missing 0 3]"
}
report_item 1 inputs "[llength $needed] files"

# ============================================================================
# Physical and timing libraries
# ============================================================================

foreach file [cell_lefs {LVT RVT SLVT}] {
  read_lef $file
}
if {$level eq "pyxis_tr"} {
  if {[catch {read_lef $tile_lef} message]} {
    stop lef "$tile_lef: $message"
  }
}
suppress_message STA 1212
foreach file [kit_liberty $corner $work/liberty_$tag] {
  read_liberty $file
}
if {$level eq "pyxis_tr"} {
  if {[catch {read_liberty $tile_liberty} message]} {
    stop liberty "$tile_liberty: $message"
  }
}
set_thread_count $threads

# ============================================================================
# Netlist
# ============================================================================

if {[catch {read_verilog $netlist} message]} {
  stop netlist "$netlist: $message"
}
if {[catch {link_design $level} message]} {
  stop link "$message"
}
set unlinked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq ""} {
    lappend unlinked [$inst getName]
  }
}
set tiles [get_cells -quiet -filter "ref_name == $tile" *]
set expected_tiles [expr {$level eq "pyxis_tr" ? 16 : 0}]
set instances [llength [[ord::get_db_block] getInsts]]
report_item [expr {[llength $tiles] == $expected_tiles && [llength $unlinked] == 0}] link \
  "$instances instances, [llength $tiles] of $expected_tiles tiles, [llength $unlinked] without a master"

# ============================================================================
# Parasitics
# ============================================================================

if {[catch {read_spef $spef} message]} {
  stop parasitics "$spef: $message"
}
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  stop parasitics "report_parasitic_annotation gave no count"
}

# Drivers whose nets have no load are left out of the extraction and change
# no timing.
proc has_load {pin} {
  set found 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    if {[[$iterator next] is_load]} {
      set found 1
    }
  }
  $iterator finish
  return $found
}

set unloaded 0
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [[sta::top_instance] find_pin $name]
  if {$pin eq "NULL"} {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq "" || $pin eq "NULL"} {
    lappend unannotated $name
  } elseif {![has_load $pin]} {
    incr unloaded
  } else {
    lappend unannotated $name
  }
}
report_item [expr {[llength $unannotated] == 0}] parasitics \
  "[llength $unannotated] loaded nets unannotated [lrange $unannotated 0 3], $unloaded drivers without a load"

# ============================================================================
# Constraints
# ============================================================================

# A constraint that matches nothing is only a warning in OpenSTA, which the
# make rule finds in this session's log.
if {[catch {read_sdc $sdc} message]} {
  stop constraints "$sdc: $message"
}
# check_setup lists every unconstrained endpoint, unclocked register, loop
# and clock conflict above its verdict.
set clean [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]
report_item $clean constraints "check_setup [expr {$clean ? "clean" : "reports the items above"}]"

# ============================================================================
# Timing against the final database
# ============================================================================

set handle [open $figures]
set reference [read $handle]
close $handle

proc reference_value {key} {
  global reference
  if {![regexp -line "^$key\\s+(\\S+)" $reference -> value]} {
    stop figures "no $key in the figures of the final database"
  }
  return $value
}

foreach {check delay} {setup max hold min} {
  foreach {figure command} {wns worst_slack_cmd tns total_negative_slack_cmd} {
    set value [ps [sta::$command $delay]]
    set expected [reference_value ${check}_${figure}_ps]
    report_item [expr {abs($value - $expected) <= $slack_margin}] $check/$figure \
      "$value ps read back, $expected ps from the final database"
  }
}

dict for {group entry} [dict get $port_groups $level] {
  lassign $entry direction pattern
  set ports [group_ports $pattern $direction]
  foreach {check delay} {setup max hold min} {
    if {![regexp -line "^port $group\\s+$check\\s+(\\S+)" $reference -> expected]} {
      stop figures "no $group $check in the figures of the final database"
    }
    set worst {}
    if {[llength $ports]} {
      set worst [group_worst $ports $direction $delay]
    }
    set value [expr {$worst eq {} ? "none" : [lindex $worst 0]}]
    if {$value eq "none" || $expected eq "none"} {
      set ok [expr {$value eq $expected}]
    } else {
      set ok [expr {abs($value - $expected) <= $slack_margin}]
    }
    report_item $ok port/$group/$check "$value ps read back, $expected ps from the final database"
  }
}

# ============================================================================
# Abstract and Liberty view of the level
# ============================================================================

# Both must carry exactly the signal ports of the netlist.
proc differences {names reference} {
  set odd {}
  foreach name $names {
    if {$name ni $reference} {
      lappend odd +$name
    }
  }
  foreach name $reference {
    if {$name ni $names} {
      lappend odd -$name
    }
  }
  return [expr {[llength $odd] ? ", differing [lrange $odd 0 3]" : ""}]
}

set netlist_ports {}
foreach port [get_ports *] {
  lappend netlist_ports [get_full_name $port]
}
set netlist_ports [lsort $netlist_ports]

if {[catch {read_lef $lef} message]} {
  stop lef "$lef: $message"
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  stop lef "$lef defines no macro $level"
}
set lef_ports {}
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
  } else {
    lappend lef_ports [$term getName]
  }
}
set lef_ports [lsort $lef_ports]
report_item [expr {$lef_ports eq $netlist_ports && [llength $supplies] >= 2}] lef \
  "[llength $lef_ports] signal pins against [llength $netlist_ports] netlist ports[differences $lef_ports $netlist_ports], supplies [lsort $supplies], [format %.3f [expr {[$master getWidth] / 1000.0}]] x [format %.3f [expr {[$master getHeight] / 1000.0}]] um"

if {[catch {read_liberty $liberty} message]} {
  stop liberty "$liberty: $message"
}
set cell [get_lib_cells -quiet ${level}_$tag/$level]
if {$cell eq ""} {
  stop liberty "$liberty defines no cell $level"
}
set liberty_ports {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend liberty_ports [[$members next] name]
    }
    $members finish
  } elseif {![$port is_bundle]} {
    lappend liberty_ports [$port name]
  }
}
$iterator finish
# write_timing_model gives the supplies as plain input pins.
set liberty_supplies {}
set liberty_signals {}
foreach name [lsort $liberty_ports] {
  if {$name in $supplies} {
    lappend liberty_supplies $name
  } else {
    lappend liberty_signals $name
  }
}
report_item [expr {$liberty_signals eq $netlist_ports && [lsort $liberty_supplies] eq [lsort $supplies]}] liberty \
  "[llength $liberty_signals] signal pins against [llength $netlist_ports] netlist ports[differences $liberty_signals $netlist_ports], supplies $liberty_supplies"

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "CHECK FAIL: $failures items"
  exit 1
}
puts "CHECK PASS"
