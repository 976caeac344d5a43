# Setup repair on the extracted, routed design (the 1.2 GHz grade)
# The last setup misses after detailed routing are mended on the extracted wires
# at the slow corner alone, as sign-off reads it, by a threshold voltage or a
# size of the cells on their paths; no cell is added or removed. A cell of
# another threshold keeps its footprint; each changed cell's nets are routed
# again, and a resized cell is placed again first. Hold is repaired after this
# stage, on the fast corner (flow/eco.tcl).
source [file join [file dirname [info script]] common.tcl]

set corners {slow}
open_stage 8_route $corners

set parasitics [file join $::env(RESULTS_DIR) 8_route_slow.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $parasitics
read_spef $parasitics
set ::clock_tree_built 1
read_constraints

set reports $::env(REPORTS_DIR)
write_timing_summary [file join $reports eco_setup_before.rpt] $corners

set before [eco_begin]
repair_timing -setup -sequence {vt_swap size} -setup_margin $::env(ECO_SETUP_MARGIN)
eco_end $before eco_setup

save_stage 8_eco_setup
