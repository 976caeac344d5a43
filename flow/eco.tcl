# Hold repair on the extracted, routed design
# The route stage repairs on global-route estimates, whose hold at the fast
# corner reads a few ps better than the extracted wires. The last misses are
# mended here on the extracted wires, with only the new cells placed and
# routed. The session holds the fast corner alone, as sign-off's does: with
# both corners loaded, the port budgets count from a register picked for both,
# and the pixel inputs' hold read up to 13 ps off.
source [file join [file dirname [info script]] common.tcl]

set corners {fast}
open_stage 8_route $corners
set block [ord::get_db_block]

set parasitics [file join $::env(RESULTS_DIR) 8_route.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $parasitics
read_spef $parasitics
set ::clock_tree_built 1
read_constraints
unset_dont_use $::env(HOLD_BUFFER_CELLS)

set reports $::env(REPORTS_DIR)
write_timing_summary [file join $reports eco_before.rpt] $corners

# Repair
# Cells already placed stay where they are; only new and resized cells move.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
foreach inst $placed {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $placed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins were added or moved lose their wires and are routed again.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
global_route -end_incremental -congestion_report_file [file join $reports eco_congestion.rpt]
utl::info FLW 100 "$touched nets routed again"
detailed_route -output_drc [file join $reports eco_drc.rpt] -droute_end_iter 64 -verbose 1
check_placement -verbose

save_stage 8_eco
