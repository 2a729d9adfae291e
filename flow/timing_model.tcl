# ============================================================================
# timing_model.tcl  Liberty view of the block at one corner
# ============================================================================

source flow/common.tcl

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output.
set corner $::env(CORNER)
set tag    [string tolower $corner]
set source $::env(VIEW_SOURCE)
set folder $build/$::env(VIEW_FOLDER)

file mkdir $folder

# ============================================================================
# Parasitics
# ============================================================================

# A placed database has no wires, so its view rests on the placement
# estimate and an ideal clock. A routed one is extracted and its tree is
# propagated.
set routed [expr {$source ne "7_placed"}]
set ::clock_tree_built $routed

open_stage $build/$source.odb $corner {LVT RVT SLVT}

if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $folder/${design_top}_$tag.spef.partial
  file rename -force $folder/${design_top}_$tag.spef.partial $folder/${design_top}_$tag.spef
  read_spef $folder/${design_top}_$tag.spef
} else {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  estimate_parasitics -placement
}

# ============================================================================
# Timing model
# ============================================================================

read_sdc constraints/$level/views.sdc
if {$routed} {
  set_propagated_clock [all_clocks]
}

set view $folder/${design_top}_$tag.lib
write_timing_model -library_name ${design_top}_$tag -cell_name $design_top $view.partial

# ============================================================================
# Input constraints with on-chip variation
# ============================================================================

# write_timing_model drops every timing derate and times the inputs at 0 ps
# of slew. Its setup values on the tile inputs were 17 to 41 ps short of
# flat timing (run top-r14): 17 ps of the derates and 9 ps of the hold
# buffer at the pin, which slows with slew. Each input is timed again with
# the derates, at the clock edge and with no uncertainty, at the view's slew
# limit for setup and at 0 ps for hold. The clock pin takes 0 ps for setup
# and the same limit for hold, which err on the safe side of its latency.
set input_slew_limit  45.0
set output_load_limit 5.0

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_sources [get_full_name $port]] < 0} {
    lappend data_inputs $port
  }
}

set model_clock [lindex [all_clocks] 0]
unset_input_delay $data_inputs
unset_clock_uncertainty [all_clocks]
set_input_delay 0 -clock $model_clock $data_inputs
set_input_transition -max $input_slew_limit $data_inputs
set_input_transition -min 0 $data_inputs
set_input_transition -max $input_slew_limit [get_ports $clock_sources]
set_input_transition -min 0 [get_ports $clock_sources]

set period  [get_property $model_clock period]
set margins {}
foreach port $data_inputs {
  set values {}
  foreach {property reference} [list slack_max_rise $period slack_max_fall $period slack_min_rise 0 slack_min_fall 0] {
    set slack [get_property $port $property]
    if {abs($slack) > 1e6} {
      lappend values {}
    } else {
      lappend values [expr {$reference - $slack}]
    }
  }
  dict set margins [get_full_name $port] [dict create \
    setup,rise [lindex $values 0] setup,fall [lindex $values 1] \
    hold,rise  [lindex $values 2] hold,fall  [lindex $values 3]]
}

set handle [open $view.partial]
set text [read $handle]
close $handle

set lines   {}
set pin     {}
set check   {}
set edge    {}
set patched 0
set raised  0.0
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check {}
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
  } elseif {[regexp {timing_type :} $line]} {
    set check {}
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
  } elseif {[regexp {^(\s*)values\("([-0-9.eE]+)"\);$} $line -> indent old]
            && $check ne {} && $edge ne {} && [dict exists $margins $pin]} {
    set new [dict get $margins $pin $check,$edge]
    if {$new ne {}} {
      if {$check eq "setup"} {
        set raised [expr {max($raised, $new - $old)}]
      }
      set line [format {%svalues("%.5f");} $indent $new]
      incr patched
    }
    set edge {}
  } elseif {[regexp {\{\s*$} $line]} {
    set edge {}
  }
  lappend lines $line
}
if {$patched == 0} {
  error "timing_model: no input constraint of $view.partial was timed again"
}
set text [join $lines \n]
puts [format "timing_model: %d input constraints timed again, setup raised by up to %.1f ps" $patched $raised]

# ============================================================================
# Pin limits
# ============================================================================

# The input constraints hold up to the slew above, and the output arcs for a
# buffer near the pin. The view states both as pin limits, which the
# parent's repair then meets. Every pin group gets its limit below its
# direction, and bus groups keep none.
set inputs  [regsub -all {(pin\("[^"]+"\) \{\n(\s*)direction : input;)} $text \
  "\\1\n\\2max_transition : $input_slew_limit;" text]
set outputs [regsub -all {(pin\("[^"]+"\) \{\n(\s*)direction : output;)} $text \
  "\\1\n\\2max_capacitance : $output_load_limit;" text]
if {$inputs == 0 || $outputs == 0} {
  error "timing_model: $inputs input and $outputs output pins found in $view.partial"
}
set handle [open $view.partial w]
puts -nonewline $handle $text
close $handle
file rename -force $view.partial $view
puts "timing_model: $inputs inputs limited to $input_slew_limit ps, $outputs outputs to $output_load_limit fF"
