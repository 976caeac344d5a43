# Clock tree of the 1.2 GHz grade, sourced by the tree stage (flow/cts.tcl)
# The distribution is set by the Echidna-ME specification (Clocking, The 1.2 GHz grade's
# tree): one tree from clk for the registers and clock gates, with a fixed leaf
# cluster, buffer spacing, cell list and non-default rule on its upper half, and
# the SRAM clock pins hung on it afterwards through buffers of their own, each
# from the tree net whose arrival gives the lead. The tree's buffers are then
# kept: no repair sizes or removes them.

set block [ord::get_db_block]

# SRAM clock pins off the tree
# Left on, they would be balanced with the registers and their lead made as
# skew by the builder, which reshapes the whole tree with each placement.
# Where an SRAM's clock comes through its own clock gate, the gate's clock pin
# comes off instead, so that the builder never takes the gate for a register;
# the gate stays on the SRAM's side and its tap is chosen for the SRAM's lead.
set macro_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 160 "[$inst getName] has no clock"
  }
  set gate {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate ne ""} {
    if {[llength [$clock_net getITerms]] != 2} {
      utl::error FLW 172 "[$inst getName]: its clock gate drives [expr {[llength [$clock_net getITerms]] - 1}] pins, expected the SRAM's alone"
    }
    set clock_pin [$gate findITerm CLK]
    set clock_net [$clock_pin getNet]
    if {$clock_net eq "NULL"} {
      utl::error FLW 173 "[$gate getName] has no clock"
    }
    lappend sram_gates $gate
  }
  lappend macro_pins [list $inst $clock_pin $clock_net $gate]
  $clock_pin disconnect
}
if {[llength $macro_pins] != 20} {
  utl::error FLW 161 "[llength $macro_pins] SRAM clock pins, expected 20"
}

# The register tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr $::env(CTS_NDR) \
  -max_skew $::env(CTS_MAX_SKEW)

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Insertion delay
# The block presents a fixed insertion delay to the chip: the registers' mean
# clock arrival at the slow corner is brought to CLOCK_INSERTION_TARGET by a
# delay line between the clk port and the root buffer. The builder's own tree
# comes out some tens of ps apart from one placement to the next; the line
# takes up the difference, and since it is common to every register it costs
# no setup or hold between them. Cells are added while the mean stays within
# 2 ps past the target, the slower cells first.
proc register_clock_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] getType] ne "BLOCK" && ![string match spare_* [$inst getName]]
        && [lsearch -exact $::sram_gates $inst] < 0} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_register_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

set register_pins [register_clock_pins]
set tree_mean [mean_register_arrival $register_pins]
set target $::env(CLOCK_INSERTION_TARGET)
if {$tree_mean > $target} {
  utl::warn FLW 168 [format "the tree's mean insertion delay, %.1f ps, is over its target of %.1f ps" $tree_mean $target]
}
set clock_port_net [[$block findBTerm clk] getNet]
set line_cells 0
set line_masters {}
set mean $tree_mean
foreach master_name [expr {$tree_mean < $target ? $::env(CLOCK_DELAY_CELLS) : {}}] {
  while {1} {
    set loads {}
    foreach iterm [$clock_port_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      utl::error FLW 169 "the clk port drives [llength $loads] pins, expected the root buffer alone"
    }
    set load [lindex $loads 0]
    set load_pin [sta_pin $load]
    lassign [$load getAvgXY] found x y
    set cell [insert_buffer -buffer_cell $master_name -load_pins $load_pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_delay -net_name clknet_delay]
    estimate_parasitics -placement
    set after [mean_register_arrival $register_pins]
    if {$after > $target + 2.0} {
      # Too long: the cell comes out again and the next, faster cell is tried.
      set db_cell [sta::sta_to_db_inst $cell]
      set input_net [[$db_cell findITerm A] getNet]
      set output_net [[$db_cell findITerm Y] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $db_cell
      odb::dbNet_destroy $output_net
      estimate_parasitics -placement
      break
    }
    set mean $after
    incr line_cells
    lappend line_masters $master_name
  }
}
# Where even the fastest line cell would overshoot, one cell of
# CLOCK_TRIM_CELLS is tried instead, and kept if it brings the mean nearer the
# target without passing it by more than 2 ps.
if {$line_cells == 0 && $tree_mean < $target} {
  set loads {}
  foreach iterm [$clock_port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [[lindex $loads 0] getAvgXY] found x y
  set cell [insert_buffer -buffer_cell [lindex $::env(CLOCK_TRIM_CELLS) 0] -load_pins [sta_pin [lindex $loads 0]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_delay -net_name clknet_delay]
  estimate_parasitics -placement
  set mean [mean_register_arrival $register_pins]
  set line_cells 1
  set line_masters [list [lindex $::env(CLOCK_TRIM_CELLS) 0]]
}

# The last cell of the line then takes the cell of CLOCK_TRIM_CELLS that brings
# the mean nearest the target, for steps finer than whole cells; a single cell
# that still overshoots comes out again.
if {$line_cells > 0} {
  set loads {}
  foreach iterm [$clock_port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set last [[lindex $loads 0] getInst]
  set db [ord::get_db]
  set best [list [[$last getMaster] getName] [expr {$mean > $target + 2.0 ? 1e9 : abs($mean - $target)}] $mean]
  foreach master_name [concat $::env(CLOCK_DELAY_CELLS) $::env(CLOCK_TRIM_CELLS)] {
    $last swapMaster [$db findMaster $master_name]
    set trial [mean_register_arrival $register_pins]
    if {$trial <= $target + 2.0 && abs($trial - $target) < [lindex $best 1]} {
      set best [list $master_name [expr {abs($trial - $target)}] $trial]
    }
  }
  $last swapMaster [$db findMaster [lindex $best 0]]
  set mean [lindex $best 2]
  set line_masters [lreplace $line_masters end end [lindex $best 0]]
  if {$mean > $target + 2.0} {
    set input_net [[$last findITerm A] getNet]
    set output_net [[$last findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output_net
    estimate_parasitics -placement
    set mean [mean_register_arrival $register_pins]
    incr line_cells -1
    set line_masters [lrange $line_masters 0 end-1]
  }
}
utl::info FLW 170 [format "insertion delay at the slow corner: tree %.1f ps, with a delay line of %d cells (%s) %.1f ps, target %.1f ps" \
  $tree_mean $line_cells [join $line_masters { }] $mean $target]

# SRAM clock taps
# Each SRAM is clocked SRAM_CLOCK_LEAD ahead of the registers that drive its
# inputs, which covers its 50 ps of input hold at every corner without delay
# cells. It gets a buffer of its own beside its clock pin, fed from the tree
# net, with its driver within SRAM_TAP_REACH of the pin, whose arrival at the
# driver is nearest the lead plus the delay to the pin. That delay is first a guess and then
# measured, and a tap more than 10 ps off is moved, for up to six rounds; one
# more than 20 ps off may move to a net up to twice as far, or for the masters
# of SRAM_TAP_FAR_MASTERS up to SRAM_TAP_FAR_REACH.
proc tree_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || !([string match BUF* $master_name] || [string match HB* $master_name])
          || [string match sram_tap_buffer* [$inst getName]]} {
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

# Routed lead offsets
# The extracted tap nets are faster than the placement estimate, by an amount
# that differs from macro to macro. Where SRAM_LEAD_OFFSETS names a file of
# offsets measured on a routed layout (macro, ps), each macro is aimed here at
# the lead less its offset, so that its routed lead comes out at the lead.
set lead_offsets [dict create]
if {[info exists ::env(SRAM_LEAD_OFFSETS)] && $::env(SRAM_LEAD_OFFSETS) ne ""} {
  set handle [open $::env(SRAM_LEAD_OFFSETS)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s*$} $line -> macro offset]} {
      utl::error FLW 175 "$::env(SRAM_LEAD_OFFSETS): cannot read the line '$line'"
    }
    dict set lead_offsets [string map {\\ {}} $macro] $offset
  }
  close $handle
  if {[dict size $lead_offsets] != 20} {
    utl::error FLW 176 "$::env(SRAM_LEAD_OFFSETS): [dict size $lead_offsets] macros, expected 20"
  }
}

# Tap buffers
# Where SRAM_TAP_BUFFER names a cell, a gated SRAM's tap wire is driven by a
# buffer of that cell beside the tree net's driver, so that the tree net
# carries one short stub in place of the long wire to the gate. Routed, long
# tap wires on the upper tree nets slowed every register below them by some
# 18 ps, which the placement estimate did not see.
set tap_buffer_cell [expr {[info exists ::env(SRAM_TAP_BUFFER)] ? $::env(SRAM_TAP_BUFFER) : ""}]

# Where SRAM_GATE_CELL names a cell, each SRAM's clock gate takes it: a
# stronger gate drives the SRAM buffer with less delay, which the far taps need.
set gate_master {}
if {[info exists ::env(SRAM_GATE_CELL)] && $::env(SRAM_GATE_CELL) ne ""} {
  set gate_master [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
  if {$gate_master eq "NULL"} {
    utl::error FLW 178 "no cell $::env(SRAM_GATE_CELL)"
  }
}

proc place_tap_buffer {tap_input tap} {
  set inst [$tap_input getInst]
  if {[string match sram_tap_buffer* [$inst getName]]} {
    lassign [[lindex $tap 1] getAvgXY] found x y
    $inst setLocation $x $y
  }
}

proc macro_lead {name} {
  if {[dict size $::lead_offsets] == 0} {
    return $::lead
  }
  set name [string map {\\ {}} $name]
  if {![dict exists $::lead_offsets $name]} {
    utl::error FLW 177 "$name has no routed lead offset"
  }
  return [expr {$::lead - [dict get $::lead_offsets $name]}]
}

set taps {}
set sram_buffers {}
foreach entry $macro_pins {
  lassign $entry inst clock_pin clock_net gate
  set name [$inst getName]
  set inputs [get_pins -of_objects [sta::find_instance $name] -filter "direction == input && name != clk"]
  set register_clocks {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      lappend register_clocks $pin
    }
  }
  if {[llength $register_clocks] == 0} {
    utl::error FLW 162 "$name: no register drives its inputs"
  }
  set total 0.0
  foreach pin $register_clocks {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  set register_arrival [expr {$total / [llength $register_clocks]}]

  # The driver of each tree net, by its distance from the SRAM's clock pin: the
  # buffer's input wire runs from there, so a far driver adds its wire to the
  # net's load and delay.
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set far_reach [expr {2 * $reach}]
  if {[info exists ::env(SRAM_TAP_FAR_MASTERS)] && [lsearch -exact $::env(SRAM_TAP_FAR_MASTERS) [[$inst getMaster] getName]] >= 0} {
    set far_reach [ord::microns_to_dbu $::env(SRAM_TAP_FAR_REACH)]
  }
  set within {}
  set within_far {}
  set nearest {}
  foreach net [tree_nets $clock_net] {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set candidate [list $net $driver $distance]
    if {$nearest eq "" || $distance < [lindex $nearest 2]} {
      set nearest $candidate
    }
    if {$distance <= $reach} {
      lappend within $candidate
    }
    if {$distance <= $far_reach} {
      lappend within_far $candidate
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 171 "$name: no net of its clock's tree found"
  }
  if {[llength $within] == 0} {
    utl::warn FLW 163 "$name: no clock net within reach, the nearest taken"
    set within [list $nearest]
  }

  # A gate and the buffer after it take about 40 ps more than the buffer
  # alone, so the first guess of a gated SRAM's tap is that much earlier.
  set guess [expr {$gate eq "" ? 25.0 : ($tap_buffer_cell eq "" ? 65.0 : 80.0)}]
  set tap [best_tap $within [expr {$register_arrival - [macro_lead $name] - $guess}]]
  $clock_pin connect [lindex $tap 0]
  if {$gate ne ""} {
    $gate setLocation $pin_x $pin_y
    if {$gate_master ne ""} {
      $gate swapMaster $gate_master
    }
  }
  set tap_buffer {}
  if {$gate ne "" && $tap_buffer_cell ne ""} {
    lassign [[lindex $tap 1] getAvgXY] found driver_x driver_y
    set tap_buffer [insert_buffer -buffer_cell $tap_buffer_cell -load_pins [sta::find_pin "[$gate getName]/CLK"] \
      -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
      -buffer_name sram_tap_buffer -net_name sram_tap]
  }
  set buffer [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [sta::find_pin "$name/clk"] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name sram_clock_buffer -net_name sram_clock]
  set buffer_input [[sta::sta_to_db_inst $buffer] findITerm A]
  if {[llength $within_far] == 0} {
    set within_far $within
  }
  # The tap is moved at the buffer's input, or at the gate's clock pin where
  # a gate leads the buffer, or at the tap buffer's input where there is one.
  set tap_input [expr {$gate eq "" ? $buffer_input : $clock_pin}]
  if {$tap_buffer ne ""} {
    set tap_input [[sta::sta_to_db_inst $tap_buffer] findITerm A]
  }
  lappend taps [list $name $register_arrival [list $within $within_far] $tap $tap_input {} [sta::sta_to_db_inst $buffer]]
  lappend sram_buffers $buffer
}

proc lead_error {name register_arrival} {
  return [expr {abs($register_arrival - [clock_arrival [sta::find_pin "$name/clk"]] - [macro_lead $name])}]
}

for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set moved 0
  set updated {}
  foreach entry $taps {
    lassign $entry name register_arrival within tap tap_input best buffer
    set error [lead_error $name $register_arrival]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $tap $error]
    }
    if {$error > 10.0} {
      # Past 20 ps off, nets twice as far are taken too.
      set pool [lindex $within [expr {$error > 20.0 ? 1 : 0}]]
      set delay [expr {[clock_arrival [sta::find_pin "$name/clk"]] - [clock_arrival [sta_pin [lindex $tap 1]]]}]
      set better [best_tap $pool [expr {$register_arrival - [macro_lead $name] - $delay}]]
      if {[lindex $better 0] ne [lindex $tap 0]} {
        $tap_input disconnect
        $tap_input connect [lindex $better 0]
        place_tap_buffer $tap_input $better
        set tap $better
        incr moved
      }
    }
    lappend updated [list $name $register_arrival $within $tap $tap_input $best $buffer]
  }
  set taps $updated
  utl::info FLW 164 "SRAM clock taps, round [expr {$round + 1}]: $moved moved"
  if {$moved == 0} {
    break
  }
}

# Where a later round did worse, the best tap seen is taken back.
estimate_parasitics -placement
set updated {}
foreach entry $taps {
  lassign $entry name register_arrival within tap tap_input best
  if {[lead_error $name $register_arrival] > [lindex $best 1] + 2.0} {
    $tap_input disconnect
    $tap_input connect [lindex $best 0 0]
    place_tap_buffer $tap_input [lindex $best 0]
    set entry [lreplace $entry 3 3 [lindex $best 0]]
  }
  lappend updated $entry
}
set taps $updated

# Each SRAM buffer then takes the cell of SRAM_CLOCK_BUFFERS (drive and Vt)
# whose lead is nearest the aim, which trims what the taps' steps leave.
set db [ord::get_db]
foreach entry $taps {
  lassign $entry name register_arrival within tap tap_input best buffer
  set best [list [[$buffer getMaster] getName] [lead_error $name $register_arrival]]
  foreach master_name $::env(SRAM_CLOCK_BUFFERS) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 167 "no cell $master_name"
    }
    $buffer swapMaster $master
    set error [lead_error $name $register_arrival]
    if {$error < [lindex $best 1]} {
      set best [list $master_name $error]
    }
  }
  $buffer swapMaster [$db findMaster [lindex $best 0]]
}

foreach entry $macro_pins {
  lassign $entry inst clock_pin
  if {[$clock_pin getNet] eq "NULL" || [[$inst findITerm clk] getNet] eq "NULL"} {
    utl::error FLW 165 "[$inst getName] is left without a clock"
  }
}

estimate_parasitics -placement
file mkdir $::env(REPORTS_DIR)
set report [open [file join $::env(REPORTS_DIR) sram_clock_taps.txt] w]
puts $report [format "%-46s %-22s %-20s %9s %9s %11s %9s %7s" macro tap_net buffer drivers tap_driver distance_um sram_clk lead]
foreach entry $taps {
  lassign $entry name drivers within tap
  lassign $tap net iterm distance
  set sram_clock [clock_arrival [sta::find_pin "$name/clk"]]
  set buffer [lindex $entry 6]
  puts $report [format "%-46s %-22s %-20s %9.1f %9.1f %11.1f %9.1f %7.1f" $name [$net getName] \
    [[$buffer getMaster] getName] $drivers \
    [clock_arrival [sta_pin $iterm]] [ord::dbu_to_microns $distance] $sram_clock [expr {$drivers - $sram_clock}]]
}
close $report

# The tree is kept as built: its buffers, the delay line and the SRAM buffers
# are held from sizing and removal by every later repair. The registers' clock
# gates stay free, since their enables are timed against the tree and repair
# may size them; an SRAM's own gate is held with its buffer, whose lead it sets.
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf* $name] || [string match clkload* $name] || [string match sram_clock_buffer* $name]
      || [string match sram_tap_buffer* $name]
      || [lsearch -exact $sram_gates $inst] >= 0} {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 166 "clock tree kept: $kept cells"
