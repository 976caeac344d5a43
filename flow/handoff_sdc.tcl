# Constraints of one mode, written out against the final layout
source [file join [file dirname [info script]] common.tcl]

set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
open_stage $::env(HANDOFF_STAGE)

# The port budgets follow the mean clock arrival, so the routed database's
# parasitics are read first and the clock is propagated.
read_spef [file join $handoff $design.spef]
if {$::env(HANDOFF_PARASITICS) eq "extract"} {
  set ::clock_tree_built 1
}
read_constraints

write_sdc -digits 3 [file join $handoff $design.$::env(HANDOFF_MODE).sdc]
