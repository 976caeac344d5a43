# Fill, supplies, final checks and the final database, DEF and netlist
source [file join [file dirname [info script]] common.tcl]

set corners {slow fast}
open_stage 8_route $corners

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The database and DEF go out before extraction, which drops the router's patches.
save_stage final
write_verilog [file join $::env(RESULTS_DIR) final.v]

set ::clock_tree_built 1
read_constraints
set reports $::env(REPORTS_DIR)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(RESULTS_DIR) final.spef]
read_spef [file join $::env(RESULTS_DIR) final.spef]
write_timing_summary [file join $reports final_timing.rpt] $corners
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > [file join $reports final_setup.rpt]
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > [file join $reports final_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports final_electrical.rpt]
report_design_area > [file join $reports final_area.rpt]
