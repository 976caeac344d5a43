# Hand-off views of the final layout: abstract, netlist and parasitics
source [file join [file dirname [info script]] common.tcl]

set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
open_stage $::env(HANDOFF_STAGE)

# Parasitics
# A placed database has no wires, so for a trial of the views its parasitics
# are estimated from the placement instead of extracted.
set spef [file join $handoff $design.spef]
switch $::env(HANDOFF_PARASITICS) {
  extract {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  placement {
    read_constraints
    estimate_parasitics -placement -spef_file $spef
  }
  default {
    utl::error FLW 70 "HANDOFF_PARASITICS must be extract or placement, not $::env(HANDOFF_PARASITICS)"
  }
}

# Netlist
write_verilog [file join $handoff $design.v]

# Abstract
# The floorplan blocks the notch on the metals only. Here it is blocked on every
# layer of the technology, so that the abstract, which also carries the cells'
# implant and well shapes, shows no layer free in the notch. The abstract
# leaves out cut layers, whatever they hold.
set block [ord::get_db_block]
set die [$block getDieArea]
set notch {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lappend notch [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength [lsort -unique [lmap {layer corners} $notch {set corners}]]] != 1} {
  utl::error FLW 71 "expected one notch obstruction box at the die's northeast corner, found: $notch"
}
set notch_box [lindex $notch 1]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {![dict exists $notch [$layer getName]]} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}
write_abstract_lef [file join $handoff $design.lef]
