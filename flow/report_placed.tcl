# Timing and congestion of the placed design at the slow corner
source [file join [file dirname [info script]] common.tcl]

open_stage 6_place_detail
read_constraints
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
file mkdir $reports

# Setup and hold with ideal clocks, derates and uncertainty from the constraints
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > [file join $reports placed_setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [file join $reports placed_hold.rpt]
set summary [open [file join $reports placed_summary.rpt] w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
puts $summary [format "setup_violations %d" [sta::endpoint_violation_count max]]
puts $summary [format "hold_violations %d" [sta::endpoint_violation_count min]]
close $summary
# SRAM paths: read data out of the banks and the vector store, and their inputs
set macros [get_cells -hierarchical *u_macro]
report_checks -through [get_pins -of_objects $macros -filter "direction == output"] -path_delay max \
  -group_path_count 20 -endpoint_path_count 1 -digits 1 -format end > [file join $reports placed_macros.rpt]
report_checks -to [get_pins -of_objects $macros -filter "direction == input"] -path_delay min_max \
  -group_path_count 20 -endpoint_path_count 1 -digits 1 -format end >> [file join $reports placed_macros.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports placed_electrical.rpt]
report_design_area > [file join $reports placed_area.rpt]

# Congestion from a global route that is kept out of the database
global_route -allow_congestion -verbose -congestion_report_file [file join $reports placed_congestion.rpt]

# Static drop estimate
# The sources are the bump feed points of the sign-off configuration, and the
# macros draw the specification's power. M8 and M9 carry no resistance in the
# platform's values, so they get the extraction rules' values here. Cells
# switch at the default activity, at the slow corner's supply.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set macro_power {fakeram_256x128 3.0e-3 fakeram_256x64 1.5e-3}
foreach inst $macros {
  set_pdnsim_inst_power -inst [get_full_name $inst] \
    -power [dict get $macro_power [get_property [get_lib_cells -of_objects $inst] name]]
}
report_power -digits 3 > [file join $reports placed_power.rpt]

set supply 0.63
set handle [open $::env(POWER_SOURCES)]
set sources [read $handle]
close $handle
set summary [open [file join $reports placed_summary.rpt] a]
foreach net {VDD VSS} volts [list $supply 0.0] {
  if {![regexp "sources.$net = \\\[(.*?)\\\]\n" $sources -> points]} {
    utl::error FLW 50 "no $net sources in $::env(POWER_SOURCES)"
  }
  set vsrc [file join $reports $net.vsrc]
  set handle [open $vsrc w]
  foreach {layer x y} [regsub -all {[][,"]} $points " "] {
    puts $handle "$x, $y, 1.6, $volts"
  }
  close $handle
  set voltages [file join $reports placed_ir_$net.csv]
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages
  set handle [open $voltages]
  gets $handle
  set worst 0.0
  while {[gets $handle line] >= 0} {
    set drop [expr {abs([lindex [split $line ,] end] - $volts)}]
    set worst [expr {max($worst, $drop)}]
  }
  close $handle
  puts $summary [format "ir_drop_%s_pct %.2f" $net [expr {100.0 * $worst / $supply}]]
}
close $summary
