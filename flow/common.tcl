# Shared by every stage: libraries, stage databases and the constraints

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc stage_file {stage extension} {
  return [file join $::env(RESULTS_DIR) $stage.$extension]
}

proc open_stage {stage} {
  read_libraries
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

proc read_constraints {} {
  strict_queries
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}
