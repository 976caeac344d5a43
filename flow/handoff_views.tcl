# Hand-off views of the final layout: abstract, netlist and parasitics
source [file join [file dirname [info script]] common.tcl]

set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
open_stage $::env(HANDOFF_STAGE)

# Parasitics
# The routed design's are those of the final timing, from sign-off's extractor.
# A placed database has no wires, so for a trial of the views its parasitics
# are estimated from the placement instead.
set spef [file join $handoff $design.spef]
switch $::env(HANDOFF_PARASITICS) {
  extract {
    file copy -force [file join $::env(RESULTS_DIR) final.spef] $spef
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

# Notch
# Either the die is the L itself, whose one corner inside the bounding box is
# the notch's, or the die is the bounding box and the notch is the hard
# placement blockage at its northeast corner.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set notch {}
set die_corners [lsort -unique [[$block getDieAreaPolygon] getPoints]]
if {[llength $die_corners] > 4} {
  foreach corner $die_corners {
    lassign $corner x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      lappend notch $corner
    }
  }
} else {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      lappend notch [list [$box xMin] [$box yMin]]
    }
  }
}
if {[llength $notch] != 1} {
  utl::error FLW 71 "expected one notch corner at the die's northeast, found [llength $notch]"
}
lassign [lindex $notch 0] notch_left notch_bottom
set west_arm [list [$die xMin] [$die yMin] $notch_left [$die yMax]]
set southeast_arm [list $notch_left [$die yMin] [$die xMax] $notch_bottom]
set arms [odb::orSets [list [odb::newSetFromRect {*}$west_arm] [odb::newSetFromRect {*}$southeast_arm]]]

# The floorplan's routing obstructions in the notch go, so that the abstract
# command counts only the layers that the block itself draws on.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= $notch_left && [$box yMin] >= $notch_bottom} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Abstract
# write_abstract_lef blocks each layer in use over the whole bounding box,
# notch included, and LEF can give a rectilinear outline only on an overlap
# layer, which the kit's technology does not define. So the command writes the
# pins and lists the layers, and its obstructions are replaced here: the L on
# OVERLAP, and every routing layer in use blocked over the two arms, with a
# pitch of clearance round each pin. Implant layers are left out.
set work [file join $handoff work]
set bounding_abstract [file join $work $design.bounding_box.lef]
write_abstract_lef -bloat_occupied_layers $bounding_abstract
set stream [open $bounding_abstract]
set text [read $stream]
close $stream
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obstruction_span]} {
  utl::error FLW 72 "$bounding_abstract: no OBS section"
}
set occupied [regexp -all -inline {LAYER \S+} [string range $text {*}$obstruction_span]]

set holes [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set clearance [$layer getPitch]
      dict lappend holes [$layer getName] [odb::newSetFromRect \
        [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
}

set dbu_per_micron [$block getDbUnitsPerMicron]
proc microns {dbu_value} {
  set value [format %.4f [expr {$dbu_value / double($::dbu_per_micron)}]]
  return [string trimright [string trimright $value 0] .]
}

proc rectangles {polygon_set} {
  set lines {}
  foreach rect [odb::getRectangles $polygon_set] {
    lappend lines "      RECT [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]] ;"
  }
  return $lines
}

set obstructions [list "  OBS" "    LAYER OVERLAP ;"]
foreach arm [list $west_arm $southeast_arm] {
  lappend obstructions "      RECT [join [lmap value $arm {microns $value}]] ;"
}
set blocked {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] ne "ROUTING" || "LAYER $name" ni $occupied} {
    continue
  }
  set region $arms
  if {[dict exists $holes $name]} {
    set region [odb::subtractSet $arms [odb::orSets [dict get $holes $name]]]
  }
  lappend obstructions "    LAYER $name ;" {*}[rectangles $region]
  lappend blocked $name
}
lappend obstructions "  END"
utl::info FLW 73 "abstract: notch from ([microns $notch_left], [microns $notch_bottom]) left free, arms blocked on [join $blocked {, }]"

set abstract [file join $handoff $design.lef]
set stream [open $abstract.partial w]
puts -nonewline $stream [string replace $text [expr {[lindex $obstruction_span 0] + 1}] \
  [expr {[lindex $obstruction_span 1] - 1}] [join $obstructions \n]]
close $stream
file rename -force $abstract.partial $abstract
