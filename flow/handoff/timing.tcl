# ============================================================================
# timing.tcl  Stand-alone constraints and timing of one mode and corner
# ============================================================================

source flow/handoff/session.tcl

set views     $build/views
set sdc_out   $::env(SDC_OUT)
set figures   $::env(FIGURES_OUT)
set paths     $::env(PATHS_OUT)
set work      $::env(HANDOFF_WORK)
file mkdir $work [file dirname $sdc_out] [file dirname $figures] [file dirname $paths]

# ============================================================================
# Final database at one corner
# ============================================================================

# One corner a session: with several loaded, fast views take slow delays.
set spef $views/${design_top}_$tag.spef
set inputs [list $build/final.odb $spef constraints/$level/$mode.sdc]
if {$level eq "pyxis_tr"} {
  lappend inputs [dict get $tile_lib $corner]
}
foreach file $inputs {
  if {![file readable $file]} {
    stop inputs "$file is missing"
  }
}

read_db $build/final.odb
suppress_message STA 1212
foreach file [kit_liberty $corner $work/liberty_$tag] {
  read_liberty $file
}
if {$level eq "pyxis_tr"} {
  read_liberty [dict get $tile_lib $corner]
}
set_thread_count $threads
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Resolved constraints
# ============================================================================

# The port budgets count from the clock arrival at one register (the one
# nearest the mean arrival), named as a reference pin. OpenSTA takes that
# pin's late arrival on max paths and its early arrival on min paths, so the
# same delays against the clock edge are the budget plus that arrival for an
# input, and less it for an output.
set references [dict create]
foreach key [array names ::clock_arrival::chosen] {
  set pin [set ::clock_arrival::chosen($key)]
  dict set references [get_full_name $pin] $pin
}
if {[dict size $references] == 0} {
  stop constraints "constraints/$level/$mode.sdc names no reference register"
}

write_sdc -no_timestamp $work/${mode}_$tag.written.sdc
set handle [open $work/${mode}_$tag.written.sdc]
set written [split [read $handle] \n]
close $handle

set pattern {^(set_(input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set lines {}
set resolved 0
foreach line $written {
  if {![regexp $pattern $line -> command kind value before name after]} {
    if {[string match *-reference_pin* $line]} {
      stop constraints "unparsed reference pin in: $line"
    }
    lappend lines $line
    continue
  }
  if {![dict exists $references $name]} {
    stop constraints "reference pin $name was not chosen by the budget helper"
  }
  set pin  [dict get $references $name]
  set edge [expr {[string match "*-clock_fall*" $before] ? "fall" : "rise"}]
  set sides {}
  foreach side {min max} {
    if {[string match "*-$side *" " $before$after "]} {
      lappend sides $side
    }
  }
  if {[llength $sides] == 0} {
    set sides {min max}
    set before "$before-@SIDE@ "
  }
  foreach side $sides {
    set arrival [get_property $pin arrival_${side}_$edge]
    set delay [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
    set text [string map [list -@SIDE@ -$side] "$command [format %.4f $delay] $before$after"]
    lappend lines [regsub -all {  +} $text { }]
    incr resolved
  }
}

set handle [open $sdc_out.partial w]
puts $handle "# $design_top, mode $mode, corner $corner, written from the final database"
puts $handle "# Port budgets resolved against the ideal clock edge. Each budget counted"
puts $handle "# from the clock arrival at the reference register below. An input delay"
puts $handle "# here is the budget plus that arrival, an output delay the budget less it,"
puts $handle "# with the late arrival on max and the early arrival on min."
foreach name [lsort [dict keys $references]] {
  set pin [dict get $references $name]
  puts $handle [format "#   %-12s %-50s late %8.2f ps  early %8.2f ps" \
    [get_name [get_property $pin clocks]] $name \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
puts -nonewline $handle [join $lines \n]
close $handle
file rename -force $sdc_out.partial $sdc_out
puts "timing: $resolved port delays resolved into $sdc_out"

# ============================================================================
# Setup and hold
# ============================================================================

set handle [open $figures.partial w]
puts $handle [format "%-22s %s" level $design_top]
puts $handle [format "%-22s %s" mode $mode]
puts $handle [format "%-22s %s" corner $corner]

foreach {check delay} {setup max hold min} {
  puts $handle [format "%-22s %s" ${check}_wns_ps [ps [sta::worst_slack_cmd $delay]]]
  puts $handle [format "%-22s %s" ${check}_tns_ps [ps [sta::total_negative_slack_cmd $delay]]]
  puts $handle [format "%-22s %s" ${check}_failing [sta::endpoint_violation_count $delay]]
}

# ============================================================================
# Port groups
# ============================================================================

report_checks -path_delay max -group_path_count 3 -digits 2 > $paths.partial
report_checks -path_delay min -group_path_count 3 -digits 2 >> $paths.partial
dict for {group entry} [dict get $port_groups $level] {
  lassign $entry direction pattern
  set ports [group_ports $pattern $direction]
  foreach {check delay} {setup max hold min} {
    set worst {}
    if {[llength $ports]} {
      set worst [group_worst $ports $direction $delay]
    }
    if {$worst eq {}} {
      puts $handle [format "port %-9s %-5s %9s" $group $check none]
      continue
    }
    lassign $worst slack near far
    puts $handle [format "port %-9s %-5s %9s  %s  %s" $group $check $slack $near $far]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    report_checks $side $ports -path_delay $delay -group_path_count 1 -format full_clock_expanded -digits 2 >> $paths.partial
  }
}

# ============================================================================
# Clock insertion
# ============================================================================

# A register's insertion is taken midway between its early and late
# arrival, as the port budgets count it. The spread is the skew of the set.
proc arrival_figures {pins} {
  set mids {}
  set early {}
  set late {}
  foreach pin $pins {
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {abs($max) > 1e6 || abs($min) > 1e6} {
      continue
    }
    lappend late $max
    lappend early $min
    lappend mids [expr {($max + $min) / 2.0}]
  }
  if {[llength $mids] == 0} {
    return {}
  }
  set low  [tcl::mathfunc::min {*}$mids]
  set high [tcl::mathfunc::max {*}$mids]
  return [format "%5d  mean %7.2f  range %7.2f to %7.2f  skew %6.2f  early %7.2f  late %7.2f" \
    [llength $mids] [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}] $low $high \
    [expr {$high - $low}] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# OpenSTA counts a tile's timing model among the registers, since its arcs
# leave the clock pin. Tiles are given apart below.
proc own_registers {pins} {
  set own {}
  foreach pin $pins {
    if {[[[$pin instance] cell] name] ne "pyxis_tile"} {
      lappend own $pin
    }
  }
  return $own
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set figures_text [arrival_figures [own_registers [all_registers -clock $clock -clock_pins]]]
  if {$figures_text ne {}} {
    puts $handle [format "clock %-10s %-13s %s" $name registers $figures_text]
  }
}

# Port registers are the endpoints and startpoints of a group's paths. A
# property filter on their pins crashed OpenSTA on the top's AHB-Lite
# outputs, so their clock pins are looked up by name.
set register_clock_pins [dict create]
foreach clock [all_clocks] {
  foreach pin [own_registers [all_registers -clock $clock -clock_pins]] {
    dict set register_clock_pins [get_full_name $pin] [get_name $clock]
  }
}

dict for {group entry} [dict get $port_groups $level] {
  lassign $entry direction pattern
  set ports [group_ports $pattern $direction]
  if {[llength $ports] == 0} {
    continue
  }
  if {$direction eq "input"} {
    set cells [get_fanout -from $ports -flat -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $ports -flat -startpoints_only -only_cells]
  }
  set pins [dict create]
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell] {
      set name [get_full_name $pin]
      if {[dict exists $register_clock_pins $name]} {
        dict lappend pins [dict get $register_clock_pins $name] $pin
      }
    }
  }
  dict for {clock clock_pins} $pins {
    set figures_text [arrival_figures $clock_pins]
    if {$figures_text ne {}} {
      puts $handle [format "clock %-10s %-13s %s" $clock port_$group $figures_text]
    }
  }
}

# A tile is clocked its own insertion delay after its pin, which its Liberty
# view states as the minimum and maximum clock tree path.
if {$level eq "pyxis_tr"} {
  set handle_lib [open [dict get $tile_lib $corner]]
  set text [read $handle_lib]
  close $handle_lib
  set internal {}
  foreach kind {min max} {
    set expression [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $expression $text -> value]} {
      stop clocks "no ${kind}_clock_tree_path in [dict get $tile_lib $corner]"
    }
    dict set internal $kind $value
  }
  set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == $tile_master" *] -filter "name == clk"]
  set pin_figures [arrival_figures $tile_pins]
  puts $handle [format "clock %-10s %-13s %s" clk tile_pins $pin_figures]
  set mids {}
  foreach pin $tile_pins {
    set early [expr {[get_property $pin arrival_min_rise] + [dict get $internal min]}]
    set late  [expr {[get_property $pin arrival_max_rise] + [dict get $internal max]}]
    lappend mids [expr {($early + $late) / 2.0}]
  }
  set low  [tcl::mathfunc::min {*}$mids]
  set high [tcl::mathfunc::max {*}$mids]
  puts $handle [format "clock %-10s %-13s %5d  mean %7.2f  range %7.2f to %7.2f  skew %6.2f  internal %.2f to %.2f" \
    clk tile_registers [llength $mids] [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}] $low $high \
    [expr {$high - $low}] [dict get $internal min] [dict get $internal max]]
}
close $handle
file rename -force $paths.partial $paths
file rename -force $figures.partial $figures

# ============================================================================
# Constraint check
# ============================================================================

# The figures stand only on clean constraints, so the session fails after
# writing them.
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  puts "CHECK FAIL: check_setup is not clean"
  exit 1
}
puts "CHECK PASS"
