# Slew and capacitance repair on the extracted, routed design
# The pixel inputs' delay cells drive long nets weakly, and after the hold cells
# of the routed repair 59 pins read over the slew limit at the slow corner on
# the extracted wires. Slew binds at the slow corner, so this session holds both
# corners; it repairs no hold, whose port budgets would then count from a
# register picked for both.
source [file join [file dirname [info script]] common.tcl]

# ECO_SLEW_FROM names the stage before: the hold repair.

set corners {slow fast}
open_stage $::env(ECO_SLEW_FROM) $corners
set block [ord::get_db_block]

set parasitics [file join $::env(RESULTS_DIR) $::env(ECO_SLEW_FROM).spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $parasitics
foreach corner $corners {
  read_spef -corner $corner $parasitics
}
set ::clock_tree_built 1
read_constraints

# ECO_SLEW_FREE_CASE = 1 takes the case analysis off the scan enable for this
# repair, so that the enable tree, which both modes hold constant, is timed and
# repaired like any net; sign-off reads its slew with no constant on it. The
# delay cells that hold repair placed keep their size meanwhile: a slow edge
# behind one is mended by a buffer after it, not by making it a buffer, which
# would undo the hold delay.
set before [eco_begin]
if {$::env(ECO_SLEW_FREE_CASE)} {
  set held {}
  foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10
  report_check_types -max_slew -max_capacitance -violators
  read_constraints
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  utl::info FLW 90 "routed slew repair: [llength $held] delay cells kept at their size"
} else {
  repair_design -slew_margin 10
}
eco_end $before eco_slew

save_stage 8_eco_slew
