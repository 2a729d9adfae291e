# ============================================================================
# synth.tcl  Flat synthesis to ASAP7 cells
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

set include_args {}
foreach dir $rtl_includes {
  lappend include_args -I $dir
}
read_slang --top $design_top {*}$include_args {*}$rtl_files

hierarchy -check -top $design_top

# ============================================================================
# Generic synthesis
# ============================================================================

synth -top $design_top -flatten -noabc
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
