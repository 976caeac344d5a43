# Fetch-path setup slack of each window bank, stage by stage, at the slow corner
source [file join [file dirname [info script]] common.tcl]

open_stage final {slow}
read_spef [file join $::env(RESULTS_DIR) final.spef]
set ::clock_tree_built 1
read_constraints

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc cells {pattern} {
  return [get_cells $pattern]
}

# Worst setup slack from one set of pins or cells to another; a stage
# without a path stops the report.
proc worst_slack {label from to args} {
  set paths [find_timing_paths -from $from -to $to {*}$args -path_delay max -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    utl::error FLW 90 "$label: no path"
  }
  return [get_property [lindex $paths 0] slack]
}

set rows {}
foreach frame {prev next} {
  set window u_window_$frame
  set crossbar u_crossbar_$frame
  set fetch [concat [cells [escaped "u_candidate.${frame}_fetch_*"]] \
                    [cells [escaped "u_candidate.fetch_valid*"]] [cells [escaped "u_candidate.fetch_half*"]]]
  for {set bank 0} {$bank < 8} {incr bank} {
    set label "$frame $bank"
    set repeat [concat [cells [escaped "$window.bank_addr\[$bank\]\[*"]] \
                       [cells [escaped "$window.bank_ce\[$bank\]*"]] [cells [escaped "$window.bank_we\[$bank\]*"]]]
    set macro [sta::find_instance "$window.g_bank\[$bank\].u_bank.u_macro"]
    if {$macro eq "NULL"} {
      utl::error FLW 91 "$label: no SRAM"
    }
    set macro_inputs [get_pins -of_objects $macro -filter "direction == input && name != clk"]
    set macro_outputs [get_pins -of_objects $macro -filter "direction == output"]
    set select {}
    foreach pin [get_fanout -from $macro_outputs -endpoints_only -flat] {
      lappend select [get_cells -of_objects $pin]
    }
    set match_rows [cells [escaped "$crossbar.match_rows\[*"]]

    set address [worst_slack "$label address" $fetch $repeat]
    set repeat_slack [worst_slack "$label repeat" $repeat $macro_inputs]
    set read [worst_slack "$label read" $macro $select -through $macro_outputs]
    set shift [worst_slack "$label shift" $select $match_rows]
    set worst [expr {min($address, $repeat_slack, $read, $shift)}]
    lappend rows [list $frame $bank $address $repeat_slack $read $shift $worst]
  }
}

# Table
set path [file join $::env(REPORTS_DIR) fetch_slack.rst]
set report [open $path w]
set rule "====== ==== ========== ========== ========== ========== ======="
puts $report "Fetch-path setup slack at the slow corner (ps), from the routed design with extracted parasitics."
puts $report "Stages count from the load of the candidate address register (T)."
puts $report ""
puts $report $rule
puts $report [format "%-6s %-4s %-10s %-10s %-10s %-10s %-7s" frame bank "T to T+1" "T+1 to T+2" "T+2 to T+3" "T+3 to T+4" worst]
puts $report $rule
foreach row $rows {
  puts $report [format "%-6s %-4d %10.1f %10.1f %10.1f %10.1f %7.1f" {*}$row]
}
puts $report $rule
close $report
