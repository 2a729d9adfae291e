# ============================================================================
# session.tcl  Top-level OpenROAD session with the tile views
# ============================================================================

source flow/common.tcl

# Checkpoint, kit Liberty and the tile's Liberty of the same corners
proc open_top {odb corners vts} {
  global tile_lib
  open_stage $odb $corners $vts
  if {[llength $corners] == 1} {
    read_liberty [dict get $tile_lib [lindex $corners 0]]
    return
  }
  foreach corner $corners {
    read_liberty -corner [string tolower $corner] [dict get $tile_lib $corner]
  }
}

# Electrical and setup repair took the hold cells HB1xp67 and HB2xp67 as
# wire repeaters on 1,165 nets, 65 to 108 ps each (run top-r16, stopped).
# They serve hold repair alone.
proc hold_cells {usable} {
  set cells [get_lib_cells */HB*]
  if {$usable} {
    unset_dont_use $cells
  } else {
    set_dont_use $cells
  }
}

proc top_parasitics {} {
  global min_routing_layer max_routing_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  estimate_parasitics -placement
}

# Port registers keep their own region, and so do the cells that serve one
# port register alone: the reset gate and the input, hold and repair buffers
# between a west pin and its register, and the buffers between an east
# register and its pin. Left outside, they stood just beyond the region's
# inner edge, and every west bit crossed that edge three times (958
# congested cells along both regions' inner edges, run top-r12). Called at
# the floorplan and before each legalization.
proc single_input {inst} {
  set inputs 0
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}

proc sole_output {inst} {
  set outputs {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      lappend outputs $term
    }
  }
  return [expr {[llength $outputs] == 1 ? [lindex $outputs 0] : "NULL"}]
}

# True if a net is an input port's, or follows one through buffers and
# inverters alone
proc from_port {net depth} {
  if {$net eq "NULL" || $depth > 16} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set inst [$term getInst]
      if {![single_input $inst]} {
        return 0
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return [from_port [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return 0
}

# True if a buffer or inverter reaches an output port alone, through a chain
# of buffers and inverters that each drive one load
proc to_port {inst depth} {
  if {$depth > 16 || ![single_input $inst]} {
    return 0
  }
  set out [sole_output $inst]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    return 0
  }
  set net [$out getNet]
  if {[llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 1} {
    return 1
  }
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 2} {
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        return [to_port [$term getInst] [expr {$depth + 1}]]
      }
    }
  }
  return 0
}

proc port_cell_ok {candidate} {
  set master [$candidate getMaster]
  return [expr {[$master getType] eq "CORE" && [$candidate getGroup] eq "NULL" && ![$master isSequential]}]
}

proc join_port_groups {} {
  set block [ord::get_db_block]
  set joined 0
  foreach group [$block getGroups] {
    set members {}
    foreach inst [$group getInsts] {
      dict set members [$inst getName] 1
    }
    set work [$group getInsts]
    while {[llength $work] > 0} {
      set next {}
      foreach inst $work {
        set sequential [[$inst getMaster] isSequential]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
          }
          set candidates {}
          if {[$iterm isInputSignal] && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 2} {
            # Backward: the sole driver of this pin, if it is a buffer or
            # inverter, or the gate ahead of a register's pin that an input
            # port feeds through buffers
            foreach other [$net getITerms] {
              if {![$other isOutputSignal]} {
                continue
              }
              set driver [$other getInst]
              if {![single_input $driver] && !$sequential} {
                continue
              }
              foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [from_port [$input getNet] 0]} {
                  lappend candidates $driver
                  break
                }
              }
            }
          } elseif {[$iterm isOutputSignal]} {
            # Forward: a buffer or inverter on the way to an output port
            foreach other [$net getITerms] {
              if {[$other isInputSignal] && [to_port [$other getInst] 0]} {
                lappend candidates [$other getInst]
              }
            }
          }
          foreach candidate $candidates {
            if {[dict exists $members [$candidate getName]] || ![port_cell_ok $candidate]} {
              continue
            }
            $group addInst $candidate
            dict set members [$candidate getName] 1
            lappend next $candidate
            incr joined
          }
        }
      }
      set work $next
    }
  }
  puts "join_port_groups: $joined cells joined the port regions"
  return $joined
}
