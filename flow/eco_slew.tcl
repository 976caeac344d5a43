# Slew and capacitance repair on the extracted, routed design
# The pixel inputs' delay cells drive long nets weakly, and after the hold cells
# of the routed repair 59 pins read over the slew limit at the slow corner on
# the extracted wires. Slew binds at the slow corner, so this session holds both
# corners; it repairs no hold, whose port budgets would then count from a
# register picked for both.
source [file join [file dirname [info script]] common.tcl]

set corners {slow fast}
open_stage 8_eco $corners

set parasitics [file join $::env(RESULTS_DIR) 8_eco.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $parasitics
foreach corner $corners {
  read_spef -corner $corner $parasitics
}
set ::clock_tree_built 1
read_constraints

set before [eco_begin]
repair_design -slew_margin 10
eco_end $before eco_slew

save_stage 8_eco_slew
