# ============================================================================
# flat_timing.tcl  Flat timing of the top and its 16 tiles
# ============================================================================

set mode    $::env(MODE)
set corner  $::env(CORNER)
set clocks  $::env(CLOCKS)
set reports $::env(REPORTS)
set item    $mode/[string tolower $corner]

set failures 0
proc report_item {ok name detail} {
  global failures item
  if {$ok} {
    puts "PASS $item/$name: $detail"
  } else {
    puts "FAIL $item/$name: $detail"
    incr failures
  }
}

# A step that cannot run ends the session, since every later figure rests on it
proc stop {name detail} {
  global item
  puts "FAIL $item/$name: $detail"
  puts "CHECK FAIL: $item was not timed"
  exit 1
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# ============================================================================
# Inputs
# ============================================================================

set ::env(LEVEL) pyxis_tr
source flow/common.tcl

set top_netlist  $::env(TOP_NETLIST)
set tile_netlist $::env(TILE_NETLIST)
set top_spef     $::env(TOP_SPEF)
set tile_spef    $::env(TILE_SPEF)
set sdc          $::env(SDC)
set libraries    [liberty_files $corner {LVT RVT SLVT}]

set missing {}
foreach file [concat [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc] $libraries] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  stop inputs "[llength $missing] files missing: [lrange $missing 0 3]"
}
report_item 1 inputs "$top_netlist, $tile_netlist, $top_spef, $tile_spef, $sdc"

# ============================================================================
# Libraries
# ============================================================================

# With ENA or SE held at 1, OpenSTA passes no rising edge through the kit's
# clock gates, because the condition on the falling CLK-to-GCLK arc disables
# the arc that has none. The condition is dropped in a copy of the library, so
# that the gated registers stay timed in shift mode.
set gate_condition {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}

file mkdir $reports/liberty
suppress_msg 1212
foreach file $libraries {
  if {[file extension $file] eq ".lib"} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regsub -all $gate_condition $text {\1} text]} {
      set file $reports/liberty/[file tail $file]
      set handle [open $file w]
      puts -nonewline $handle $text
      close $handle
    }
  }
  read_liberty $file
}

# ============================================================================
# Netlists
# ============================================================================

read_verilog $top_netlist
read_verilog $tile_netlist
if {[catch {link_design pyxis_tr} message]} {
  stop link $message
}

set tiles [get_cells -quiet -filter "ref_name == pyxis_tile" *]
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
set hierarchical 0
foreach tile $tiles {
  incr hierarchical [expr {![$tile is_leaf]}]
}
if {$hierarchical != 16} {
  stop link "$hierarchical of 16 tiles read as netlists, [llength $unlinked] cells without a Liberty view [lrange $unlinked 0 3]"
}
report_item [expr {[llength $unlinked] == 0}] link \
  "16 tiles read as netlists, [llength $unlinked] cells without a Liberty view [lrange $unlinked 0 3]"

# ============================================================================
# Parasitics
# ============================================================================

# The divider is the one that the file declares, since an extracted flat
# layout can carry a slash inside a name.
proc read_parasitics {file args} {
  set handle [open $file]
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "\*D_NET*" $line]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  set failed [catch {read_spef {*}$args $file} message]
  sta::set_path_divider /
  if {$failed} {
    stop parasitics "$file: $message"
  }
}

read_parasitics $top_spef
foreach tile $tiles {
  read_parasitics $tile_spef -path [get_full_name $tile]
}

# ============================================================================
# Constraints
# ============================================================================

# With the tree built, the SDC's port budgets count from the registers' mean
# clock arrival. A placed estimate keeps the clocks ideal.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}

# The port budgets count from the mean clock arrival at the registers, and
# signoff's sdc.tcl, which the SDC sources, leaves the registers of hardened
# blocks out of that mean: it finds them by their LEF masters, at the top's
# sign-off in openroad. sta reads no LEF, so here the tiles' 8,960 registers
# joined the mean (511.9 against sign-off's 502.4 ps at SS, run top-r21) and
# moved every port budget by the difference. Once sdc.tcl is read, its
# register list leaves out the pins inside the tiles, so the flat session
# times the budgets that the top was signed off with; the reference pins
# that it picks are compared with sign-off's below.
set tile_prefixes {}
foreach tile $tiles {
  lappend tile_prefixes "[get_full_name $tile]/"
}
set registers_filtered 0
proc filter_tile_registers {command code result operation} {
  global registers_filtered
  set file [lindex $command end]
  if {$code != 0 || [file tail $file] ne "sdc.tcl" || [info commands ::clock_arrival::latencies] eq ""} {
    return
  }
  if {[info commands ::clock_arrival::all_latencies] ne ""} {
    rename ::clock_arrival::all_latencies {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set kept {}
    dict for {clock pins} [all_latencies $skip] {
      dict for {pin corners} $pins {
        set name [sta::get_full_name $pin]
        set inside 0
        foreach prefix $::tile_prefixes {
          if {[string first $prefix $name] == 0} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          dict set kept $clock $pin $corners
        }
      }
    }
    return $kept
  }
  incr registers_filtered
}
trace add execution source leave filter_tile_registers
set sdc_failed [catch {read_sdc $sdc} message]
trace remove execution source leave filter_tile_registers
if {$sdc_failed} {
  stop constraints "$sdc: $message"
}
if {$clocks eq "propagated" && $registers_filtered == 0} {
  stop reference "$sdc did not source signoff's sdc.tcl, so the budget reference could not be restricted to the top's registers"
}

# Each budget's reference pin, as sign-off's effective SDC for this mode and
# corner names it, against the pin that this session picked.
if {$clocks eq "propagated"} {
  set reference_sdc $::env(REFERENCE_SDC)
  if {![file readable $reference_sdc]} {
    stop reference "sign-off's effective SDC $reference_sdc is missing"
  }
  set signed {}
  set handle [open $reference_sdc]
  while {[gets $handle line] >= 0} {
    if {[regexp {set_input_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set signed $clock $pin 1
    }
  }
  close $handle
  set picked {}
  foreach key [array names ::clock_arrival::chosen] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    dict set picked $clock $pin 1
  }
  set same [expr {[dict size $signed] > 0}]
  set described {}
  foreach clock [lsort [dict keys [dict merge $signed $picked]]] {
    set ours   [expr {[dict exists $picked $clock] ? [lsort [dict keys [dict get $picked $clock]]] : {}}]
    set theirs [expr {[dict exists $signed $clock] ? [lsort [dict keys [dict get $signed $clock]]] : {}}]
    if {$ours ne $theirs} {
      set same 0
    }
    lappend described "$clock at $ours (sign-off: $theirs)"
  }
  report_item $same reference "budget reference pins [join $described {; }]"
}
if {$clocks eq "propagated"} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set constraints_clean [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]
report_item $constraints_clean constraints "check_setup [expr {$constraints_clean ? "clean" : "reports the items above"}]"

# ============================================================================
# Annotation
# ============================================================================

with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  stop parasitics "report_parasitic_annotation gave no count"
}

# Drivers whose nets have no load are left unannotated by the extraction and
# change no timing.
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

# An ideal clock network takes no delay from its wires, so a placed estimate
# may leave it unannotated.
set unloaded 0
set ideal 0
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [[sta::top_instance] find_pin $name]
  }
  if {$pin eq "NULL"} {
    lappend unannotated $name
  } elseif {![has_load $pin]} {
    incr unloaded
  } elseif {$clocks eq "ideal" && [sta::is_clock $pin]} {
    incr ideal
  } else {
    lappend unannotated $name
  }
}
report_item [expr {[llength $unannotated] == 0}] parasitics \
  "[llength $unannotated] loaded nets unannotated [lrange $unannotated 0 3], $unloaded without a load and $ideal ideal clock nets skipped"

# ============================================================================
# Slack
# ============================================================================

set paths $reports/paths.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $paths

foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack_cmd $delay]
  set total [sta::total_negative_slack_cmd $delay]
  set failing [sta::endpoint_violation_count $delay]
  report_item [expr {$worst >= 0}] $check "WNS [ps $worst] ps, TNS [ps $total] ps, $failing endpoints failing"
}

# ============================================================================
# Tile boundary
# ============================================================================

set into_tiles [get_pins -of_objects $tiles -filter "direction == input"]
set from_tiles [get_pins -of_objects $tiles -filter "direction == output"]
set crossings $reports/crossings.rpt
file delete $crossings

foreach direction {into_tiles from_tiles} {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -through [set $direction] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      report_item 0 $direction/$check "no timed path crosses the tile boundary"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    report_item [expr {$slack >= 0}] $direction/$check [format "%.1f ps from %s to %s" $slack \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    report_checks -through [set $direction] -path_delay $delay -group_path_count 5 -digits 1 >> $crossings
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "CHECK FAIL: $failures items"
  exit 1
}
puts "CHECK PASS"
