# Global route and repair on its wires, then detailed route
source [file join [file dirname [info script]] common.tcl]

set corners {slow fast}
open_stage 7_cts $corners
set ::clock_tree_built 1
read_constraints
unset_dont_use $::env(HOLD_BUFFER_CELLS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)

set reports $::env(REPORTS_DIR)
file mkdir $reports

# Global route
# The router may end its rounds early once they gain little, which left
# overflow at the channel mouths on the die's edges; a fixed count of rounds
# runs them all.
global_route -congestion_report_file [file join $reports route_congestion.rpt] -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
read_constraints
write_timing_summary [file join $reports route_global_before_repair.rpt] $corners

# Repair on global routes
# The scan enable tree is held constant by case analysis, so it is repaired
# only when case ports are asked for; its slew counts in shift mode. Slew is
# repaired with 10% in hand, because sign-off's extraction read three clock-gate
# SE pins on that tree 11 ps over the limit that these estimates had met.
repair_design -case_ports -slew_margin 10
if {$::env(HOLD_REPAIR_APART)} {
  repair_setup_then_hold
} else {
  repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40
}
# Weak hold cells can be left driving long wires: slew is mended after them,
# and the hold that this sizing takes is repaired once more.
repair_design -case_ports -slew_margin 10
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports route_congestion.rpt] \
  -congestion_iterations 100
estimate_parasitics -global_routing
read_constraints
check_placement -verbose

set summary [file join $reports route_global.rpt]
write_timing_summary $summary $corners
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > [file join $reports route_global_setup.rpt]
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > [file join $reports route_global_hold.rpt]
save_stage 8_route_global

# Detailed routing starts only from a design near timing and with the global
# route's overflow within ROUTE_OVERFLOW_EDGES: a larger miss is mended before
# the router spends its time.
set handle [open [file join $reports route_congestion.rpt]]
set overflow_edges [regexp -all {violation type:} [read $handle]]
close $handle
if {$overflow_edges > $::env(ROUTE_OVERFLOW_EDGES)} {
  utl::error FLW 81 "$overflow_edges gcell edges over capacity at global route"
}
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set setup [sta::worst_slack_scene $scene max]
  set hold [sta::worst_slack_scene $scene min]
  if {$setup < -$::env(ROUTE_SETUP_LIMIT) || $hold < -$::env(ROUTE_HOLD_LIMIT)} {
    utl::error FLW 80 [format "%s corner at global route: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  }
}

# Detailed route
detailed_route -output_drc [file join $reports route_drc.rpt] -droute_end_iter 64 -verbose 1

save_stage 8_route
