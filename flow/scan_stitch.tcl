# Scan chains stitched by location after global placement
source [file join [file dirname [info script]] common.tcl]

open_stage 4_place_global

set block [ord::get_db_block]
set chain_count 16

# Chain order
# The flops are taken in a snake over 20 um columns, west to east, and cut into
# 16 runs of equal length, so each chain covers one compact patch of the die.
# The western eight chains have their ports on the west edge, the eastern
# eight on the east edge of the southeast arm.
set column 20.0
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set band [expr {int($x / $column)}]
    set along [expr {$band % 2 == 0 ? $y : -$y}]
    lappend flops [list $band $along $x $inst]
  }
}
set flops [lsort -real -index 2 $flops]
set flops [lsort -real -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 30 "$flop_count scan flops for $chain_count chains"
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 31 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Drives a scan output from the last flop of its chain. The tie cell that held
# the port low in the netlist goes with its net.
proc drive_scan_out {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old_net ne "NULL" && $old_net ne $net} {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        $iterm disconnect
        set used 0
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $inst
        }
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
}

proc output_net {inst chain position} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_link_${chain}_${position}"]
    $output connect $net
  }
  return $net
}

file mkdir $::env(REPORTS_DIR)
set report [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
puts $report "chain flops inverting first last"
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {($flop_count * ($chain + 1)) / $chain_count - $start}]
  set members [lmap entry [lrange $flops $start [expr {$start + $length - 1}]] {lindex $entry 3}]
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst $chain $position]
    incr position
  }
  drive_scan_out "scan_out\[$chain\]" $previous
  puts $report [format "%d %d %s %s %s" $chain $length [expr {$length % 2 ? "yes" : "no"}] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr start $length
}
close $report
utl::info FLW 32 "$flop_count scan flops in $chain_count chains of [expr {$flop_count / $chain_count}] to [expr {($flop_count + $chain_count - 1) / $chain_count}]"

save_stage 5_scan_stitch
write_verilog [file join $::env(RESULTS_DIR) placed.v]
