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
# Pin limits
# ============================================================================

# The input constraints hold for a driver like the BUFx4 of the block's own
# sign-off, and the output arcs for a buffer near the pin. The view states
# both as pin limits, which the parent's repair then meets. Every pin group
# gets its limit below its direction, and bus groups keep none.
set input_slew_limit  80.0
set output_load_limit 5.0

set handle [open $view.partial]
set text [read $handle]
close $handle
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
