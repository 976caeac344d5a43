# Hold repair on the extracted, routed design
# The route stage repairs on global-route estimates, whose hold at the fast
# corner reads a few ps better than the extracted wires. The last misses are
# mended here on the extracted wires, with only the new cells placed and
# routed. The session holds the fast corner alone, as sign-off's does: with
# both corners loaded, the port budgets count from a register picked for both,
# and the pixel inputs' hold read up to 13 ps off.
source [file join [file dirname [info script]] common.tcl]

# ECO_FROM names the stage before and ECO_STAGE this one: 8_eco after the
# route, and in the 1.2 GHz grade also 8_eco_hold after the slew repair.
# ECO_MARGIN is the hold margin that this stage repairs to (ps).
set corners {fast}
open_stage $::env(ECO_FROM) $corners
set block [ord::get_db_block]

set parasitics [file join $::env(RESULTS_DIR) $::env(ECO_FROM).spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $parasitics
read_spef $parasitics
set ::clock_tree_built 1
read_constraints
unset_dont_use $::env(HOLD_BUFFER_CELLS)

set reports $::env(REPORTS_DIR)
write_timing_summary [file join $reports [string map {8_ {}} $::env(ECO_STAGE)]_before.rpt] $corners

# Repair
set before [eco_begin]
repair_timing -hold -hold_margin $::env(ECO_MARGIN) -max_buffer_percent 5
eco_end $before [string map {8_ {}} $::env(ECO_STAGE)]

save_stage $::env(ECO_STAGE)
