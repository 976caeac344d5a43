# Setup slack into and out of every SRAM at the slow corner: the window banks' fetch stages, their
# write data and clock-gate enable, and the vector store's SRAMs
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

proc find_sram {label name} {
  set macro [sta::find_instance $name]
  if {$macro eq "NULL"} {
    utl::error FLW 91 "$label: no SRAM"
  }
  return $macro
}

# Worst setup slack of the paths that the options select; a stage without a
# path stops the report.
proc worst_slack {label args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    utl::error FLW 90 "$label: no path"
  }
  return [get_property [lindex $paths 0] slack]
}

# SRAM clock gate
# The gate is looked up by its name in the SRAM wrapper and found again by
# tracing the macro's clock back through buffers. Both must agree, so that a
# renamed or bypassed gate stops the report and never reads as an ungated SRAM.
# Returns the gate, or nothing when the clock comes from the port through
# buffers alone.
proc sram_gate {label macro} {
  set wrapper [string range [get_full_name $macro] 0 end-[string length .u_macro]]
  set named [sta::find_instance "$wrapper.g_clock_gate.u_clock_gate.u_icg"]
  set pin [get_pins -of_objects $macro -filter "name == clk"]
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      if {[llength [get_ports -quiet -of_objects $net]] == 0} {
        utl::error FLW 92 "$label: SRAM clock net [get_full_name $net] has no driver"
      }
      set source {}
      break
    }
    set source [get_cells -of_objects $driver]
    if {![get_property [get_lib_cells -of_objects $source] is_buffer]} {
      break
    }
    set pin [get_pins -of_objects $source -filter "direction == input"]
  }
  if {$named eq "NULL" && $source eq ""} {
    return {}
  }
  if {$named ne "NULL" && $source ne "" && [get_full_name $source] eq [get_full_name $named]} {
    return $named
  }
  set traced [expr {$source eq "" ? "the clock port" : [get_full_name $source]}]
  set expected [expr {$named eq "NULL" ? "none" : [get_full_name $named]}]
  utl::error FLW 93 "$label: SRAM clock traced to $traced, clock gate in the wrapper $expected"
}

# Worst setup slack of the gate's enable check, or none on an ungated SRAM
proc gate_slack {label macro} {
  set gate [sram_gate $label $macro]
  if {$gate eq ""} {
    return none
  }
  set enable [get_pins -of_objects $gate -filter "name == ENA"]
  return [worst_slack "$label gate enable" -to $enable]
}

proc slack_text {slack} {
  if {$slack eq "none"} {
    return none
  }
  return [format %.1f $slack]
}

# Window banks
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
    set macro [find_sram $label "$window.g_bank\[$bank\].u_bank.u_macro"]
    set macro_inputs [get_pins -of_objects $macro -filter "direction == input && name != clk"]
    set macro_outputs [get_pins -of_objects $macro -filter "direction == output"]
    set macro_data [get_pins -of_objects $macro -filter "direction == input && name =~ wd_in*"]
    set select {}
    foreach pin [get_fanout -from $macro_outputs -endpoints_only -flat] {
      lappend select [get_cells -of_objects $pin]
    }
    set match_rows [cells [escaped "$crossbar.match_rows\[*"]]

    set address [worst_slack "$label address" -from $fetch -to $repeat]
    set repeat_slack [worst_slack "$label repeat" -from $repeat -to $macro_inputs]
    set read [worst_slack "$label read" -from $macro -to $select -through $macro_outputs]
    set shift [worst_slack "$label shift" -from $select -to $match_rows]
    set worst [expr {min($address, $repeat_slack, $read, $shift)}]
    set write [worst_slack "$label write data" -to $macro_data]
    set enable [gate_slack $label $macro]
    lappend rows [list $frame $bank $address $repeat_slack $read $shift $worst $write $enable]
  }
}

# Vector-store SRAMs
set store_rows {}
for {set index 0} {$index < 4} {incr index} {
  set label "vector store $index"
  set macro [find_sram $label "u_vector_store.g_macro\[$index\].u_sram.u_macro"]
  set macro_control [get_pins -of_objects $macro \
    -filter "direction == input && (name =~ addr_in* || name == ce_in || name == we_in)"]
  set macro_data [get_pins -of_objects $macro -filter "direction == input && name =~ wd_in*"]
  set macro_outputs [get_pins -of_objects $macro -filter "direction == output"]

  set control [worst_slack "$label address" -to $macro_control]
  set write [worst_slack "$label write data" -to $macro_data]
  set enable [gate_slack $label $macro]
  set read [worst_slack "$label read" -from $macro -through $macro_outputs]
  set worst [expr {min($control, $write, $read)}]
  if {$enable ne "none"} {
    set worst [expr {min($worst, $enable)}]
  }
  lappend store_rows [list $index $control $write $enable $read $worst]
}

# A layout gates all of its SRAMs or none
set gated 0
set ungated 0
foreach enable [concat [lmap row $rows {lindex $row end}] [lmap row $store_rows {lindex $row 3}]] {
  if {$enable eq "none"} {
    incr ungated
  } else {
    incr gated
  }
}
if {$gated > 0 && $ungated > 0} {
  utl::error FLW 94 "$gated SRAMs have a clock gate and $ungated have none"
}
if {$gated > 0} {
  set gates "Every SRAM clock passes its own clock gate (ICG), whose enable check is timed."
} else {
  set gates "This layout has no SRAM clock gates, so the gate enable columns read none."
}

# Tables
set path [file join $::env(REPORTS_DIR) fetch_slack.rst]
set report [open $path w]
puts $report "Setup slack into and out of the SRAMs at the slow corner (ps), routed design with extracted parasitics."
puts $report $gates
puts $report ""
puts $report "Window banks. The fetch stages count from the load of the candidate address register (T)."
puts $report "Write data runs from the staging registers and their entry select to the SRAM data pins."
puts $report ""
set rule "====== ==== ========== ========== ========== ========== ======= ========== =========="
puts $report $rule
puts $report [format "%-6s %-4s %-10s %-10s %-10s %-10s %-7s %-10s %-10s" \
  frame bank address repeat read shift fetch "write data" "gate"]
puts $report [format "%-6s %-4s %-10s %-10s %-10s %-10s %-7s %-10s %-10s" \
  "" "" "T to T+1" "T+1 to T+2" "T+2 to T+3" "T+3 to T+4" worst "into SRAM" enable]
puts $report $rule
foreach row $rows {
  puts $report [format "%-6s %-4d %10.1f %10.1f %10.1f %10.1f %7.1f %10.1f %10s" {*}[lrange $row 0 end-1] \
    [slack_text [lindex $row end]]]
}
puts $report $rule
puts $report ""
puts $report "Vector-store SRAMs (u_vector_store.g_macro\[N\].u_sram.u_macro)."
puts $report ""
set rule "===== ========== ========== ========== ========== ======="
puts $report $rule
puts $report [format "%-5s %-10s %-10s %-10s %-10s %-7s" N addr/ce/we "write data" gate "SRAM read" worst]
puts $report [format "%-5s %-10s %-10s %-10s %-10s %-7s" "" "into SRAM" "into SRAM" enable "to regs" ""]
puts $report $rule
foreach row $store_rows {
  lassign $row index control write enable read worst
  puts $report [format "%-5d %10.1f %10.1f %10s %10.1f %7.1f" $index $control $write [slack_text $enable] \
    $read $worst]
}
puts $report $rule
close $report
