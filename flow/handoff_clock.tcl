# Clock arrival at one corner, registers and SRAM clock pins apart, against the timing model
source [file join [file dirname [info script]] common.tcl]

set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
set stage $::env(HANDOFF_STAGE)
if {$::env(HANDOFF_PARASITICS) ne "extract"} {
  utl::error FLW 80 "the clock report needs the routed design's extracted parasitics"
}

# The parasitics go in before the constraints, whose port budgets take a
# reference register at the mean clock arrival. LIB_FILES holds this corner's
# libraries alone, and SDC_FILE is the one the models are written from, so the
# clock enters with the same ideal edge.
open_stage $stage
read_spef [file join $handoff $design.spef]
set ::clock_tree_built 1
read_constraints

set registers {}
set srams {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [$inst getMaster]
  # Spare flops have their clock tied low
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[$master getType] eq "BLOCK"} {
    lappend srams $pin
  } else {
    lappend registers $pin
  }
}

proc spread {pins property} {
  set values [lsort -real [lmap pin $pins {get_property $pin $property}]]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}

set rows {}
foreach {group pins} [list registers $registers SRAMs $srams] {
  if {[llength $pins] == 0} {
    utl::error FLW 81 "no $group among the clock sinks"
  }
  foreach {derate property} {early arrival_min_rise late arrival_max_rise} {
    lappend rows [format "%-10s %6d  %-6s %8.1f %8.1f %8.1f" $group [llength $pins] $derate {*}[spread $pins $property]]
  }
}

# The model's clock tree arcs carry no derate, so the comparison is made
# with the derates removed.
unset_timing_derate
set sinks [concat $registers $srams]
set earliest [lindex [spread $sinks arrival_min_rise] 0]
set latest [lindex [spread $sinks arrival_max_rise] 2]

# Model arcs at 0 ps input slew, the first entry of each table
set model_path [file join $handoff ${design}_$corner.lib]
set stream [open $model_path]
set model [read $stream]
close $stream
set table {timing_type : BOUND_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.e]+)}
foreach bound {min max} {
  if {![regexp [string map [list BOUND $bound] $table] $model -> model_$bound]} {
    utl::error FLW 82 "$model_path: no ${bound}_clock_tree_path rise table"
  }
}

set report [open [file join $handoff work clock_$corner.rpt] w]
puts $report "Clock arrival (rise) at the $corner corner in ps, from $stage with its extracted parasitics"
puts $report "and the functional constraints without port drivers, ideal edge at clk"
puts $report ""
puts $report [format "%-10s %6s  %-6s %8s %8s %8s" group sinks derate min mean max]
puts $report [join $rows \n]
puts $report ""
puts $report "Insertion delay over all sinks without derates, and the model's clock tree arcs at 0 ps slew"
puts $report [format "%-10s %8s %8s" "" design model]
puts $report [format "%-10s %8.1f %8.1f" earliest $earliest $model_min]
puts $report [format "%-10s %8.1f %8.1f" latest $latest $model_max]
close $report
