# ============================================================================
# common.tcl  Level paths, kit files and corners
# ============================================================================

set level    $::env(LEVEL)
set build    build/$level
set platform $::env(FLOW_HOME)/platforms/asap7

source flow/$level/settings.tcl

# ============================================================================
# Kit files
# ============================================================================

proc vt_tag {vt} {
  return [dict get {LVT L RVT R SLVT SL} $vt]
}

proc cell_lefs {vts} {
  global platform
  set files [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt $vts {
    lappend files $platform/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  return $files
}

# Corner is SS, TT or FF
proc liberty_files {corner vts} {
  global platform
  set files {}
  foreach vt $vts {
    set dir $platform/lib/NLDM
    lappend files $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# ============================================================================
# OpenROAD sessions
# ============================================================================

# One corner is read plainly, several as named corners (ss, tt, ff)
proc read_corners {corners vts} {
  # The kit's Liberty has timing groups on output pins, which STA reports
  # thousands of times and then ignores.
  suppress_message STA 1212
  if {[llength $corners] == 1} {
    foreach file [liberty_files [lindex $corners 0] $vts] {
      read_liberty $file
    }
    return
  }
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach file [liberty_files $corner $vts] {
      read_liberty -corner [string tolower $corner] $file
    }
  }
}

proc open_stage {odb corners vts} {
  global platform
  read_db $odb
  read_corners $corners $vts
  source $platform/setRC.tcl
  set_thread_count $::thread_count
}

proc save_stage {odb} {
  file mkdir [file dirname $odb]
  write_db $odb.partial
  file rename -force $odb.partial $odb
}

proc report_file {name} {
  global build
  file mkdir $build/reports
  return $build/reports/$name
}

# ============================================================================
# Stage checks
# ============================================================================

proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    error "check_setup is not clean"
  }
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected: [lrange $open 0 4]"
  }
}
