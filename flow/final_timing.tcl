# Final timing of one mode at one corner on the extracted layout
# One corner a session, and the SDC read after the parasitics, as sign-off
# does: the port budgets then count from the register at this corner's mean
# clock arrival.
source [file join [file dirname [info script]] common.tcl]

set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
open_stage final [list $corner]
read_spef [file join $::env(RESULTS_DIR) final.spef]
set ::clock_tree_built 1
read_constraints

set reports $::env(REPORTS_DIR)
set name final_${mode}_${corner}
write_timing_summary [file join $reports $name.rpt] [list $corner]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > [file join $reports ${name}_setup.rpt]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > [file join $reports ${name}_hold.rpt]
report_check_types -max_slew -max_capacitance -violators > [file join $reports ${name}_electrical.rpt]
