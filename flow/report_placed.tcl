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
