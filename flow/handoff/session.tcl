# ============================================================================
# session.tcl  Shared setup of the hand-off sessions
# ============================================================================

source flow/common.tcl

set mode    $::env(MODE)
set corner  $::env(CORNER)
set tag     [string tolower $corner]
set threads $::env(HANDOFF_THREADS)
set item    $level/$mode/$tag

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
  puts "CHECK FAIL: $item was not completed"
  exit 1
}

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# ============================================================================
# Kit Liberty
# ============================================================================

# With SE held at 1 in shift mode, OpenSTA passes no rising edge through the
# kit's clock gates, because the condition on the falling CLK-to-GCLK arc
# disables the arc that has none. The condition is dropped in a copy of the
# library, as in the flat timing check, so that gated registers stay timed.
proc kit_liberty {corner folder} {
  set gate_condition {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  file mkdir $folder
  set files {}
  foreach file [liberty_files $corner {LVT RVT SLVT}] {
    if {![file readable $file]} {
      stop inputs "$file is missing"
    }
    if {[file extension $file] eq ".lib"} {
      set handle [open $file]
      set text [read $handle]
      close $handle
      if {[regsub -all $gate_condition $text {\1} text]} {
        set file $folder/[file tail $file]
        set handle [open $file.partial w]
        puts -nonewline $handle $text
        close $handle
        file rename -force $file.partial $file
      }
    }
    lappend files $file
  }
  return $files
}

# ============================================================================
# Port groups
# ============================================================================

# Each group is a port pattern with its direction. scan_en is held by case
# analysis in both modes and has no timed path.
set port_groups [dict create \
  pyxis_tr {
    west_    {input  west_*}
    east_    {output east_*}
    slot_    {input  slot_*}
    h_in     {input  h*}
    h_out    {output h*}
    scan_in  {input  scan_in*}
    scan_out {output scan_out*}
  } \
  pyxis_tile {
    win_     {input  win_*}
    rst_n    {input  rst_n}
    res_     {output res_*}
    ted_     {output ted_*}
    scan_in  {input  scan_in}
    scan_out {output scan_out}
  }]

proc group_ports {pattern direction} {
  return [get_ports -quiet -filter "direction == $direction" $pattern]
}

# Worst slack through a port group, with the path's far end
proc group_worst {ports direction delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return {}
  }
  set end   [lindex $ends 0]
  set slack [get_property $end slack]
  if {$direction eq "input"} {
    set far [get_full_name [get_property $end endpoint]]
    set near [get_full_name [get_property $end startpoint]]
  } else {
    set far [get_full_name [get_property $end startpoint]]
    set near [get_full_name [get_property $end endpoint]]
  }
  return [list [format %.2f $slack] $near $far]
}
