# ============================================================================
# synth.tcl  Top synthesis with the tile as a black box
# ============================================================================

yosys -import
source flow/common.tcl

file mkdir $build/reports

# ============================================================================
# Read
# ============================================================================

set slow_libs [liberty_files SS $synth_vts]
foreach file $slow_libs {
  read_liberty -lib $file
}

# The tile is hardened on its own. Its RTL gives only the ports here.
set include_args {}
foreach dir $rtl_includes {
  lappend include_args -I $dir
}
read_slang --top $design_top --blackboxed-module $tile_master {*}$include_args {*}$rtl_files

hierarchy -check -top $design_top

# Each stream segment keeps its own phase copy, valid bit and preamble bit
# for its own four tiles. Their inputs are equal, so unmarked they were
# merged into one register of segment 0 that reached every tile of the die.
yosys proc
yosys setattr -set keep 1 c:*.u_segment.phase_copy c:*.u_segment.window_valid c:*.u_segment.window_preamble

# The black box keeps the tile's parameters and local parameters on every
# instance. Its abstract and Liberty have none, so all are dropped.
set dump_file $build/tile_parameters.il
tee -q -o $dump_file dump t:$tile_master
set handle [open $dump_file]
set parameters {}
foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $handle]] {
  lappend parameters $name
}
close $handle
foreach name [lsort -unique $parameters] {
  setparam -unset $name t:$tile_master
}

# ============================================================================
# Generic synthesis
# ============================================================================

# Carry chains are mapped to a parallel-prefix adder before the generic
# mapping. The default left ABC a ripple of majority gates on the phase
# accumulator and the recall multiply, which the trips to the segments
# cannot afford.
synth -top $design_top -flatten -noabc -run :fine
techmap -map +/techmap.v -map +/choices/$carry_map.v
synth -top $design_top -flatten -noabc -run fine:
opt -purge

# Flops keep the name of the register they hold, for equivalence
splitnets
yosys rename -wire t:*DFF*

# ============================================================================
# Mapping
# ============================================================================

set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

set flop_lib [lindex [liberty_files SS $flop_vt] end]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set script_file $build/abc.script
set handle [open $script_file w]
puts $handle [string trim $abc_script]
close $handle

set constraint_file $build/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[vt_tag $flop_vt]"
puts $handle "set_load 3.0"
close $handle

set liberty_args {}
foreach file $slow_libs {
  lappend liberty_args -liberty $file
}
abc -script $script_file {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D $clock_period

splitnets
opt_clean -purge

set tag [vt_tag $flop_vt]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y

# insbuf numbers its buffers in an order that follows memory addresses, so
# each run gave another netlist and another placement (runs/tile-repeat.rst).
# Naming them after the nets they drive makes the netlist repeat.
autoname {c:$auto$insbuf*}

# ============================================================================
# Reports and netlist
# ============================================================================

check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
