# Shared by every stage: libraries, stage databases and the constraints

# From the clock tree on, stages time the slow and the fast corner together;
# the macros have one view, read into both.
proc read_libraries {{corners {}}} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  if {$corners eq ""} {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc corner_libraries {corner} {
  switch $corner {
    slow {return $::env(LIB_FILES)}
    typical {return [string map {_SS_ _TT_} $::env(LIB_FILES)]}
    fast {return $::env(FAST_LIB_FILES)}
  }
  utl::error FLW 5 "unknown corner $corner"
}

proc stage_file {stage extension} {
  return [file join $::env(RESULTS_DIR) $stage.$extension]
}

proc open_stage {stage {corners {}}} {
  read_libraries $corners
  read_db [stage_file $stage odb]
}

# The database goes last, so that a stage that stops early leaves no output behind.
proc save_stage {stage} {
  write_def [stage_file $stage def]
  write_db [stage_file $stage odb].partial
  file rename -force [stage_file $stage odb].partial [stage_file $stage odb]
}

# A query in the constraints that matches nothing stops the stage, where the
# timer would only warn and drop the constraint.
proc strict_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::sta::${command}_unchecked] ne ""} {
      continue
    }
    rename ::sta::$command ::sta::${command}_unchecked
    proc ::sta::$command {args} [string map [list @COMMAND@ $command] {
      set found [::sta::@COMMAND@_unchecked {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "@COMMAND@ $args matches nothing"
      }
      return $found
    }]
    if {[info commands ::$command] ne ""} {
      rename ::$command ""
    }
    interp alias {} ::$command {} ::sta::$command
  }
}

# The port budgets in the SDC count from a register picked at the mean clock
# arrival, so once the tree is built the SDC is read again whenever the
# parasitics change. The platform's clock wire values are those of the lower
# layers; the tree's long wires run on M5.
proc read_constraints {} {
  strict_queries
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
}

# Setup and hold figures for each corner of the session, as name-value lines
proc write_timing_summary {path corners} {
  set summary [open $path w]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
      puts $summary [format "%s_wns_ps_%s %.1f" $check $corner $worst]
      puts $summary [format "%s_tns_ps_%s %.1f" $check $corner $total]
    }
  }
  close $summary
}

# Repair on a routed design
# Cells placed before stay where they are: only new and resized cells are
# placed, and the nets whose pins were added or moved lose their wires and are
# routed again. eco_begin goes before the edits, eco_end after them.
proc eco_begin {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  global_route -start_incremental
  return $before
}

proc eco_unchanged {before inst} {
  set name [$inst getName]
  return [expr {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]}]
}

proc eco_end {before name} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [eco_unchanged $before $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched 0
  foreach inst [$block getInsts] {
    if {[eco_unchanged $before $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  set reports $::env(REPORTS_DIR)
  global_route -end_incremental -congestion_report_file [file join $reports ${name}_congestion.rpt]
  utl::info FLW 100 "$name: $touched nets routed again"
  detailed_route -output_drc [file join $reports ${name}_drc.rpt] -droute_end_iter 64 -verbose 1
  check_placement -verbose
}

# Setup, then hold (HOLD_REPAIR_APART = 1, the 1.2 GHz grade)
# Setup is repaired with the delay cells barred, so that no setup move drives a
# wire with a delay cell, and hold after it with them free. With 0 the tree and
# route stages repair both in one call, as the 1.0 GHz layouts were built.
proc repair_setup_then_hold {} {
  set_dont_use $::env(HOLD_BUFFER_CELLS)
  repair_timing -setup
  unset_dont_use $::env(HOLD_BUFFER_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40
}
