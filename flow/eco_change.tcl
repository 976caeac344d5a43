# Metal-only change on the base's final database
# The change list connects spare cells that the base carries; no cell is
# added, removed, moved or resized, and only the nets whose pins change are
# routed again.
source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db [file join $::env(BASE_RESULTS_DIR) final.odb]
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)

# Cells before the change
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc find_pin {reference} {
  set split [string last / $reference]
  set inst [[ord::get_db_block] findInst [string range $reference 0 [expr {$split - 1}]]]
  if {$split < 0 || $inst eq "NULL"} {
    utl::error FLW 130 "no instance for $reference"
  }
  set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 131 "no pin $reference"
  }
  return $iterm
}

proc find_net {reference} {
  set net [[ord::get_db_block] findNet $reference]
  if {$net ne "NULL"} {
    return $net
  }
  set net [[find_pin $reference] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 132 "no net on $reference"
  }
  return $net
}

# A spare pin may be used once, and only while it is still on its tie net
# or open.
proc spare_pin {reference} {
  set iterm [find_pin $reference]
  set inst [$iterm getInst]
  if {![string match spare_* [$inst getName]] || (![$inst isDoNotTouch] && [$inst getName] ni $::released)} {
    utl::error FLW 133 "[$inst getName] is not a spare cell"
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && ![string match spare_*_tie_lo [$net getName]]} {
    utl::error FLW 134 "$reference is in use on [$net getName]"
  }
  # The spare and its tie net are untouchable until they are rewired here.
  $inst setDoNotTouch 0
  lappend ::released [$inst getName]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
  return $iterm
}

# Change list
global_route -start_incremental
set released {}
set touched {}
set used {}
set changes [open $::env(ECO_CHANGES)]
set line_number 0
while {[gets $changes line] >= 0} {
  incr line_number
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    net {
      lassign $words - name
      if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 135 "line $line_number: net $name exists"
      }
      lappend touched [odb::dbNet_create $block $name]
    }
    drive {
      lassign $words - net_name pin
      set net [find_net $net_name]
      set output [spare_pin $pin]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
        }
      }
      set old [$output getNet]
      if {$old ne "NULL"} {
        $output disconnect
        lappend touched $old
      }
      $output connect $net
      lappend touched $net
      lappend used [[$output getInst] getName]
    }
    connect {
      lassign $words - pin source
      set input [spare_pin $pin]
      set net [find_net $source]
      set old [$input getNet]
      if {$old ne "NULL"} {
        $input disconnect
        lappend touched $old
      }
      $input connect $net
      lappend touched $net
      lappend used [[$input getInst] getName]
    }
    default {
      utl::error FLW 136 "line $line_number: unknown change [lindex $words 0]"
    }
  }
}
close $changes
set touched [lsort -unique $touched]
set used [lsort -unique $used]
foreach name $used {
  [$block findInst $name] setDoNotTouch 1
}
foreach net $touched {
  if {[string match spare_*_tie_lo [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Wires of the touched nets
set rerouted 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set reports $::env(REPORTS_DIR)
file mkdir $reports
global_route -end_incremental -congestion_report_file [file join $reports eco_change_congestion.rpt]
detailed_route -output_drc [file join $reports eco_change_drc.rpt] -droute_end_iter 64 -verbose 1

# The cells must be those of the base, in the same places.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $cells_before]} {
  utl::error FLW 137 "$moved cells differ from the base"
}

# Report
set report [open [file join $reports eco_change.rpt] w]
puts $report "spares_used [llength $used]"
foreach name $used {
  puts $report "  $name [[[$block findInst $name] getMaster] getName]"
}
puts $report "nets_touched [llength $touched]"
foreach net $touched {
  puts $report "  [$net getName]"
}
puts $report "nets_rerouted $rerouted"
close $report

save_stage final
write_verilog [file join $::env(RESULTS_DIR) final.v]
