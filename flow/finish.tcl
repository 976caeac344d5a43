# Fill, supplies, final checks and the final database, DEF and netlist
source [file join [file dirname [info script]] common.tcl]

set corners {slow fast}
# FINISH_FROM names the last repair stage: the slew repair, or the grade's hold repair.
open_stage $::env(FINISH_FROM) $corners

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The database and DEF go out before extraction, which drops the router's patches.
save_stage final
write_verilog [file join $::env(RESULTS_DIR) final.v]

# Cells by kind
# Clock and hold buffers are told by the names that the tree and the hold
# repair give them, spares by their own.
set counts [dict create logic 0 buffers 0 hold_buffers 0 clock_buffers 0 spares 0 taps 0 fill 0 macros 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master getType] eq "BLOCK"} {
    set kind macros
  } elseif {[string match TAPCELL* $master_name]} {
    set kind taps
  } elseif {[string match FILLER* $master_name] || [string match DECAP* $master_name]} {
    set kind fill
  } elseif {[string match spare_* $name]} {
    set kind spares
  } elseif {[string match clkbuf* $name] || [string match clkload* $name] || [string match sram_clock_buffer* $name]} {
    set kind clock_buffers
  } elseif {[string match hold* $name]} {
    set kind hold_buffers
  } elseif {[string match BUF* $master_name] || [string match HB* $master_name]} {
    set kind buffers
  } else {
    set kind logic
  }
  dict incr counts $kind
}
set report [open [file join $::env(REPORTS_DIR) final_cells.rpt] w]
dict for {kind count} $counts {
  puts $report "$kind $count"
}
close $report

report_design_area > [file join $::env(REPORTS_DIR) final_area.rpt]
