# Clock tree, SRAM clock taps, timing repair at both corners
source [file join [file dirname [info script]] common.tcl]

open_stage 6_place_detail {slow fast}
read_constraints
# The platform's clock wire values are those of the lower layers; the tree's
# long wires run on M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]

# SRAM clock pins off the tree
# Left on, they would get a macro branch of their own, balanced apart from the
# registers. Each pin is hung back on the register tree once that is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 60 "[$inst getName] has no clock"
  }
  lappend macro_pins [list $inst $clock_pin $clock_net]
  $clock_pin disconnect
}

clock_tree_synthesis -root_buf $::env(CTS_BUF_CELL) -buf_list $::env(CTS_BUF_LIST) \
  -max_skew $::env(CTS_MAX_SKEW)

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# SRAM clock taps
# Each SRAM is clocked about SRAM_CLOCK_LEAD ahead of the registers that drive
# its inputs, which covers its 50 ps of hold at every corner without delay
# cells. It gets a buffer of its own beside its clock pin, fed from the net of
# its own clock, below the root, that has a pin within SRAM_TAP_REACH and the
# arrival there nearest the lead plus the buffer's delay. The buffer keeps the
# SRAM's 25 fF off that net.
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc tree_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# The delay from the tap to the SRAM pin, through the wire and the buffer, is
# first taken as a guess and then measured: each round moves the input of a
# buffer whose lead is over 15 ps off to the net that suits the measured delay.
proc best_tap {candidates target} {
  set best {}
  foreach candidate $candidates {
    lassign $candidate net iterm
    set error [expr {abs([clock_arrival [sta_pin $iterm]] - $target)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $candidate $error]
    }
  }
  return [lindex $best 0]
}

set lead $::env(SRAM_CLOCK_LEAD)
set reach [ord::microns_to_dbu $::env(SRAM_TAP_REACH)]
set taps {}
set sram_buffers {}
foreach entry $macro_pins {
  lassign $entry inst clock_pin clock_net
  set name [$inst getName]
  set sta_inst [sta::find_instance $name]
  set inputs [get_pins -of_objects $sta_inst -filter "direction == input && name != clk"]
  set register_clocks {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      lappend register_clocks $pin
    }
  }
  if {[llength $register_clocks] == 0} {
    utl::error FLW 61 "$name: no register drives its inputs"
  }
  set total 0.0
  foreach pin $register_clocks {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  set register_arrival [expr {$total / [llength $register_clocks]}]

  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set nearest {}
  set within {}
  foreach net [tree_nets $clock_net] {
    set closest {}
    set has_driver 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set has_driver 1
      }
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$closest eq "" || $distance < [lindex $closest 2]} {
        set closest [list $net $iterm $distance]
      }
    }
    if {!$has_driver || $closest eq ""} {
      continue
    }
    if {$nearest eq "" || [lindex $closest 2] < [lindex $nearest 2]} {
      set nearest $closest
    }
    if {[lindex $closest 2] <= $reach} {
      lappend within $closest
    }
  }
  if {[llength $within] == 0} {
    utl::warn FLW 63 "$name: no clock net within reach, the nearest taken"
    set within [list $nearest]
  }

  set tap [best_tap $within [expr {$register_arrival - $lead - 25.0}]]
  $clock_pin connect [lindex $tap 0]
  set buffer [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [sta::find_pin "$name/clk"] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name sram_clock_buffer -net_name sram_clock]
  set buffer_input [[sta::sta_to_db_inst $buffer] findITerm A]
  lappend taps [list $name $register_arrival $within $tap $buffer_input {}]
  lappend sram_buffers $buffer
}

proc lead_error {name register_arrival} {
  return [expr {abs($register_arrival - [clock_arrival [sta::find_pin "$name/clk"]] - $::lead)}]
}

for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set moved 0
  set updated {}
  foreach entry $taps {
    lassign $entry name register_arrival within tap buffer_input best
    set error [lead_error $name $register_arrival]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $tap $error]
    }
    if {$error > 15.0} {
      set delay [expr {[clock_arrival [sta::find_pin "$name/clk"]] - [clock_arrival [sta_pin [lindex $tap 1]]]}]
      set better [best_tap $within [expr {$register_arrival - $lead - $delay}]]
      if {[lindex $better 0] ne [lindex $tap 0]} {
        $buffer_input disconnect
        $buffer_input connect [lindex $better 0]
        set tap $better
        incr moved
      }
    }
    lappend updated [list $name $register_arrival $within $tap $buffer_input $best]
  }
  set taps $updated
  utl::info FLW 64 "SRAM clock taps, round [expr {$round + 1}]: $moved moved"
  if {$moved == 0} {
    break
  }
}

# Where a later round did worse, the best tap seen is taken back.
estimate_parasitics -placement
set updated {}
foreach entry $taps {
  lassign $entry name register_arrival within tap buffer_input best
  if {[lead_error $name $register_arrival] > [lindex $best 1] + 5.0} {
    $buffer_input disconnect
    $buffer_input connect [lindex $best 0 0]
    set entry [lreplace $entry 3 3 [lindex $best 0]]
  }
  lappend updated $entry
}
set taps $updated

# Kept from here on, so that repairs neither size nor remove them
foreach buffer $sram_buffers {
  set_dont_touch $buffer
}

# Each SRAM clock pin is now on a tree net of its old clock.
foreach entry $macro_pins {
  lassign $entry inst clock_pin
  if {[$clock_pin getNet] eq "NULL"} {
    utl::error FLW 62 "[$inst getName] is left without a clock"
  }
}
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

file mkdir $::env(REPORTS_DIR)
set report [open [file join $::env(REPORTS_DIR) sram_clock_taps.txt] w]
puts $report [format "%-46s %-22s %9s %9s %9s %9s" macro tap_net drivers tap_pin distance_um sram_clk]
foreach entry $taps {
  lassign $entry name drivers within tap
  lassign $tap net iterm distance
  set sram_clock [clock_arrival [sta::find_pin "$name/clk"]]
  puts $report [format "%-46s %-22s %9.1f %9.1f %9.1f %9.1f" $name [$net getName] $drivers \
    [clock_arrival [sta_pin $iterm]] [ord::dbu_to_microns $distance] $sram_clock]
}
close $report

# Timing repair at both corners
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40
# Weak hold cells can be left driving long wires: slew is mended after them,
# and the hold that this sizing takes is repaired once more.
repair_design
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 7_cts
