# Hold buffers by where they sit: SRAM inputs, port inputs, register to register
source [file join [file dirname [info script]] common.tcl]

set stage $::env(HOLD_STAGE)
read_libraries
read_db [stage_file $stage odb]
set block [ord::get_db_block]

# Hold buffers are told by the name that the repair gives them; the cells
# around them that buffer or delay without logic are walked through.
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The first driver behind a chain of buffers: a port name, or "cell"
proc source_of {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    if {[[$driver getMaster] getType] eq "BLOCK"} {
      return macro
    }
    if {[string match *DFF* [[$driver getMaster] getName]] || [string match SDF* [[$driver getMaster] getName]]} {
      return register
    }
    if {![is_buffer $driver]} {
      return logic
    }
    set net [input_net $driver]
  }
  utl::error FLW 110 "buffer chain over 100 deep"
}

# What the loads past a chain of buffers are: an SRAM pin, a scan input or
# anything else
proc load_kind {net} {
  set nets [list $net]
  set seen {}
  set kind other
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        return sram
      }
      if {[is_buffer $inst]} {
        lappend nets [output_net $inst]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        set kind scan
      }
    }
  }
  return $kind
}

# Scan shift links are told apart from functional paths by their load, the
# SI pin of the next register in the chain.
set counts [dict create sram_inputs 0 pixel_inputs 0 vector_inputs 0 scan_inputs 0 other_inputs 0 scan_shift 0 \
  register_to_register 0]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set source [source_of [input_net $inst]]
  set kind [load_kind [output_net $inst]]
  if {$kind eq "sram"} {
    dict incr counts sram_inputs
  } elseif {$kind eq "scan"} {
    dict incr counts scan_shift
  } elseif {[string match pix_* $source]} {
    dict incr counts pixel_inputs
  } elseif {[string match vin_* $source] || [string match vout_* $source]} {
    dict incr counts vector_inputs
  } elseif {[string match scan_* $source]} {
    dict incr counts scan_inputs
  } elseif {$source ni {macro register logic none}} {
    dict incr counts other_inputs
  } else {
    dict incr counts register_to_register
  }
}

set report [open [file join $::env(REPORTS_DIR) hold_buffers_$stage.rpt] w]
set total 0
dict for {place count} $counts {
  puts $report "$place $count"
  incr total $count
}
puts $report "total $total"
close $report
