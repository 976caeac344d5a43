# Hold repair on the extracted, routed design
# The route stage repairs on global-route estimates, whose hold at the fast
# corner reads a few ps better than the extracted wires. The last misses are
# mended here on the extracted wires, with only the new cells placed and
# routed. The session holds the fast corner alone, as sign-off's does: with
# both corners loaded, the port budgets count from a register picked for both,
# and the pixel inputs' hold read up to 13 ps off.
source [file join [file dirname [info script]] common.tcl]

# ECO_HOLD_FROM names the stage before: the route, or the grade's setup ECO.
set corners {fast}
open_stage $::env(ECO_HOLD_FROM) $corners
set block [ord::get_db_block]

set parasitics [file join $::env(RESULTS_DIR) $::env(ECO_HOLD_FROM).spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $parasitics
read_spef $parasitics
set ::clock_tree_built 1
read_constraints
unset_dont_use $::env(HOLD_BUFFER_CELLS)

set reports $::env(REPORTS_DIR)
write_timing_summary [file join $reports eco_before.rpt] $corners

# Repair
set before [eco_begin]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
eco_end $before eco

save_stage 8_eco
