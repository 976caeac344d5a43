# Clock tree with the SRAMs clocked early, scan chains in clock order, timing
# repair at both corners
source [file join [file dirname [info script]] common.tcl]

open_stage 6_place_detail {slow fast}
read_constraints
estimate_parasitics -placement

proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The tree itself, by grade: CLOCK_TREE_TCL names the script that builds it.
source [file join [file dirname [info script]] $::env(CLOCK_TREE_TCL)]

set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Scan chains in clock order
# A shift link from a register to one on a later leaf of the tree fails hold
# by the skew between them. Each chain keeps its registers and its ports and
# is stitched again, leaf by leaf from the latest leaf to the earliest, so
# that every link runs within one leaf or toward an earlier one.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The next scan input or scan output port on from a net, through buffers, and
# the load on the net itself that leads there
proc chain_next {net} {
  set queue [list [list $net {}]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net first
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm [expr {$first eq "" ? $bterm : $first}]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set hop [expr {$first eq "" ? $iterm : $first}]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst $hop]
      }
      if {[is_buffer $inst] && ![string match clkbuf* [$inst getName]]} {
        set output [output_iterm $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $hop]
        }
      }
    }
  }
  return {}
}

set block [ord::get_db_block]
set chain_report [open [file join $::env(REPORTS_DIR) scan_chains_cts.txt] w]
puts $chain_report "chain flops inverting first last"
set cross_links 0
for {set chain 0} {$chain < 16} {incr chain} {
  set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set step [chain_next $head_net]
  set members {}
  while {[lindex $step 0] eq "flop"} {
    set inst [lindex $step 1]
    if {[llength $members] == 0} {
      set head_net [[$inst findITerm SI] getNet]
    }
    lappend members $inst
    set step [chain_next [[$inst findITerm QN] getNet]]
    if {[llength $members] > 100000} {
      utl::error FLW 66 "scan chain $chain does not end"
    }
  }
  if {[lindex $step 0] ne "port" || [llength $members] == 0} {
    utl::error FLW 67 "scan chain $chain does not reach its scan_out port"
  }
  # The chain's end is moved at the port: a buffer between the last register
  # and the port's own buffer may also drive functional loads.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tail_load $port
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [is_buffer $inst] && [llength [$port_net getITerms]] == 1} {
      set tail_load [$inst findITerm A]
    }
  }

  set leaves {}
  set position 0
  foreach inst $members {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf [list $position $inst [clock_arrival [sta_pin [$inst findITerm CLK]]]]
    incr position
  }
  set groups {}
  dict for {leaf entries} $leaves {
    lappend groups [list [mean [lmap entry $entries {lindex $entry 2}]] [lmap entry $entries {lindex $entry 1}]]
  }
  set order {}
  foreach group [lsort -real -decreasing -index 0 $groups] {
    set order [concat $order [lindex $group 1]]
  }
  incr cross_links [expr {[llength $groups] - 1}]

  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  set previous $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_link_${chain}_[$inst getName]"]
    }
    set previous [$output getNet]
  }
  $tail_load disconnect
  $tail_load connect $previous
  puts $chain_report [format "%d %d %s %s %s" $chain [llength $order] [expr {[llength $order] % 2 ? "yes" : "no"}] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $chain_report

# Buffers left on the old links drive nothing now. Spare buffers stay.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst] || [string match clkbuf* [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [output_iterm $inst]
    set net [$output getNet]
    set loads 0
    if {$net ne "NULL"} {
      set loads [expr {[llength [$net getBTerms]] + [llength [$net getITerms]] - 1}]
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
}
utl::info FLW 68 "scan chains stitched again in clock order: $cross_links links between leaves, $removed buffers removed"

estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Timing repair at both corners
read_constraints
if {$::env(HOLD_REPAIR_APART)} {
  repair_setup_then_hold
} else {
  unset_dont_use $::env(HOLD_BUFFER_CELLS)
  repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40
}
# Weak hold cells can be left driving long wires: slew is mended after them,
# and the hold that this sizing takes is repaired once more.
repair_design
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 7_cts
