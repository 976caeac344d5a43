# Spare cells, sourced by the detailed placement stage
set block [ord::get_db_block]
set db [ord::get_db]
set tile [expr {double($::env(SPARE_TILE))}]

# Logic by tile
# Each placed cell adds its weight to the tile that holds it, and the units
# where a late change is likeliest weigh more.
set tile_cells [dict create]
set tile_weight [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set weight 1
  if {[regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit] && $unit in $::env(SPARE_DENSE_UNITS)} {
    set weight $::env(SPARE_DENSE_WEIGHT)
  }
  set key [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]]
  dict lappend tile_cells $key [list $x $y $weight]
  dict incr tile_weight $key $weight
}

# Groups by tile, in proportion to the weight (highest quotient first)
set tile_groups [dict create]
for {set group 0} {$group < $::env(SPARE_GROUPS)} {incr group} {
  set best ""
  set best_quotient 0.0
  foreach key [lsort [dict keys $tile_weight]] {
    set count [expr {[dict exists $tile_groups $key] ? [dict get $tile_groups $key] : 0}]
    set quotient [expr {double([dict get $tile_weight $key]) / ($count + 1)}]
    if {$quotient > $best_quotient} {
      set best $key
      set best_quotient $quotient
    }
  }
  dict incr tile_groups $best
}

# Group positions
# A tile with several groups is cut into slices of equal weight from west to
# east, and each group stands at its slice's weighted centre.
set positions {}
dict for {key count} $tile_groups {
  set cells [lsort -real -index 0 [dict get $tile_cells $key]]
  set share [expr {double([dict get $tile_weight $key]) / $count}]
  set slice 1
  set total 0
  set sum_x 0.0
  set sum_y 0.0
  set sum_weight 0
  foreach cell $cells {
    lassign $cell x y weight
    set sum_x [expr {$sum_x + $x * $weight}]
    set sum_y [expr {$sum_y + $y * $weight}]
    incr sum_weight $weight
    incr total $weight
    if {$total >= $slice * $share || $total == [dict get $tile_weight $key]} {
      lappend positions [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}] $key]
      incr slice
      set sum_x 0.0
      set sum_y 0.0
      set sum_weight 0
    }
  }
}
if {[llength $positions] != $::env(SPARE_GROUPS)} {
  utl::error FLW 122 "[llength $positions] spare group positions for $::env(SPARE_GROUPS) groups"
}

# Keep-outs
# The bank channels are soft blockages that detailed placement does not
# honour, so a group that falls into one, or onto a macro, moves out sideways.
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}
set group_width 6.0
set clearance 2.0
set placed {}
foreach position $positions {
  lassign $position x y key
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x + $group_width > $x0 && $x < $x1 && $y + 1.0 > $y0 && $y < $y1} {
        set west [expr {$x0 - $group_width - $clearance}]
        set east [expr {$x1 + $clearance}]
        set x [expr {abs($x - $west) <= abs($x - $east) ? $west : $east}]
      }
    }
  }
  lappend placed [list $x $y $key]
}

# Names run from south to north, then west to east.
set placed [lsort -real -index 0 $placed]
set placed [lsort -real -index 1 $placed]

# Cells
# Inputs are tied low through the group's own tie cell, outputs stay open, and
# cell and tie net are untouchable, so that no repair, resize or buffer
# removal takes them. The flop's clock is tied too, so the tree and the scan
# chains leave it out.
set core [$block getCoreArea]
set row_height 0.27
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set report [open [file join $::env(REPORTS_DIR) spares_placed.txt] w]
puts $report "group x_um y_um tile_x tile_y tile_weight tile_groups"
set index 0
foreach group $placed {
  lassign $group x y key
  set prefix [format "spare_%02d" $index]
  puts $report [format "%s %.2f %.2f %d %d %d %d" $prefix $x $y {*}$key [dict get $tile_weight $key] \
    [dict get $tile_groups $key]]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  set members [list $tie]
  foreach {kind master_name} $::env(SPARE_CELLS) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 120 "no spare cell master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend members $inst
  }
  set cursor 0.0
  set line 0
  foreach inst $members {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    if {$cursor + $width > $group_width} {
      set cursor 0.0
      incr line
    }
    $inst setLocation [ord::microns_to_dbu [expr {$x + $cursor}]] \
      [ord::microns_to_dbu [expr {$y + $line * $row_height}]]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set cursor [expr {$cursor + $width}]
  }
  $tie_net setDoNotTouch 1
  incr index
}
close $report
utl::info FLW 121 "$index spare groups of [expr {[llength $::env(SPARE_CELLS)] / 2}] cells and a tie cell"
