# Clock insertion delay and skew at one corner, registers and SRAM clock pins apart
source [file join [file dirname [info script]] common.tcl]

set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
open_stage $stage [list $corner]
set ::clock_tree_built 1
if {$stage eq "final"} {
  read_spef [file join $::env(RESULTS_DIR) final.spef]
  read_constraints
} else {
  read_constraints
  estimate_parasitics -placement
}

set register_pins {}
set macro_pins {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [$inst getMaster]
  # Spare flops have their clock tied low
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[$master getType] eq "BLOCK"} {
    lappend macro_pins $pin
  } else {
    lappend register_pins $pin
  }
}

proc summary {pins} {
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  return [format "%6d %8.1f %8.1f %8.1f %8.1f" [llength $arrivals] $low \
    [expr {$total / [llength $arrivals]}] $high [expr {$high - $low}]]
}

# SRAM lead: each SRAM's clock arrival against the mean of the registers
# that drive its inputs
set leads {}
foreach pin $macro_pins {
  set inst [get_cells -of_objects $pin]
  set inputs [get_pins -of_objects $inst -filter "direction == input && name != clk"]
  set total 0.0
  set count 0
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      set total [expr {$total + [get_property $start arrival_max_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 70 "[get_full_name $inst]: no register drives its inputs"
  }
  lappend leads [list [get_full_name $inst] [get_property $pin arrival_max_rise] [expr {$total / $count}]]
}

set path [file join $::env(REPORTS_DIR) clock_${stage}_${corner}.rpt]
set report [open $path w]
puts $report "# Clock arrival at $corner on $stage, max rise, ps"
puts $report [format "%-10s %6s %8s %8s %8s %8s" group pins min mean max skew]
puts $report [format "%-10s %s" registers [summary $register_pins]]
puts $report [format "%-10s %s" macros [summary $macro_pins]]
set pixel_inputs [get_ports -filter "direction == input" {pix_prev_* pix_next_*}]
set pixel_registers [get_cells -of_objects [get_fanout -from $pixel_inputs -endpoints_only -flat]]
puts $report [format "%-10s %s" pixel [summary [get_pins -of_objects $pixel_registers -filter "name == CLK"]]]
puts $report ""
puts $report [format "%-48s %8s %10s %8s %8s" macro clock drivers lead slew]
foreach entry [lsort -index 0 $leads] {
  lassign $entry name arrival drivers
  set pin [get_pins $name/clk]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  puts $report [format "%-48s %8.1f %10.1f %8.1f %8.1f" $name $arrival $drivers [expr {$drivers - $arrival}] $slew]
}

# Top of the tree: each cell of the first levels below the clk port, where it
# stands, and the register and SRAM clock pins below it, by region of the
# floorplan (Echidna-ME specification, Floorplan)
proc region {x y} {
  if {$x >= 216.0} {
    return east_arm
  } elseif {$y >= 156.0} {
    return north_row
  } elseif {$y < 84.0} {
    return south_row
  }
  return band
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Sinks below a net: clock pins of cells that are not buffers or delay cells
proc sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } elseif {[string match ICG* $master]} {
        lappend sinks $iterm
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

set block [ord::get_db_block]
set top_levels 5
puts $report ""
puts $report "# Top of the tree, $top_levels levels of cells from the clk port; sinks below each by region"
puts $report [format "%-5s %-28s %-22s %8s %8s %8s  %s" level cell master x_um y_um arrival sinks]
set level_nets [list [[$block findBTerm clk] getNet]]
for {set level 0} {$level < $top_levels} {incr level} {
  set next_nets {}
  foreach net $level_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {!([string match BUF* $master] || [string match HB* $master])} {
        continue
      }
      set out [output_net $inst]
      lassign [$inst getLocation] x y
      set x [ord::dbu_to_microns $x]
      set y [ord::dbu_to_microns $y]
      set by_region [dict create]
      foreach sink [sinks_below $out] {
        lassign [[$sink getInst] getLocation] sx sy
        dict incr by_region [region [ord::dbu_to_microns $sx] [ord::dbu_to_microns $sy]]
      }
      set arrival [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] arrival_max_rise]
      puts $report [format "%-5d %-28s %-22s %8.1f %8.1f %8.1f  %s" $level [$inst getName] $master $x $y $arrival \
        [join [lmap {key value} [lsort -stride 2 -index 0 $by_region] {string cat $key " " $value}] ", "]]
      lappend next_nets $out
    }
  }
  set level_nets $next_nets
}
close $report
