# Slack through the nets of the metal-only change, at one corner
# The same nets are read on the base and on the changed layout.
source [file join [file dirname [info script]] common.tcl]

set corner $::env(ECO_PATH_CORNER)
open_stage final [list $corner]
read_spef [file join $::env(RESULTS_DIR) final.spef]
set ::clock_tree_built 1
read_constraints

set report [open [file join $::env(REPORTS_DIR) eco_paths_${corner}.txt] w]
puts $report "net setup_ps hold_ps endpoint"
foreach update {left_first left_second upper_first upper_second} {
  foreach bit {0 1} {
    set name "u_candidate.update_dy_${update}\[$bit\]"
    set net [get_nets $name]
    set setup [lindex [find_timing_paths -through $net -path_delay max] 0]
    set hold [lindex [find_timing_paths -through $net -path_delay min] 0]
    puts $report [format "%s %.1f %.1f %s" $name \
      [get_property $setup slack] [get_property $hold slack] \
      [get_full_name [get_property $setup endpoint]]]
  }
}
close $report
