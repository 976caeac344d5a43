# Floorplan: L outline, window banks, vector store, pins, rows and taps
source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc um {dbu_value} {
  return [ord::dbu_to_microns $dbu_value]
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc instances_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Outline
# The die is the bounding box of the L. The notch at the northeast holds the
# interpolator, so it gets no rows and is blocked for placement and on every layer.
set die_width 360.0
set die_height 240.0
set notch_left 216.0
set notch_bottom 90.0
set core_margin 1.08

foreach lib [[ord::get_db] getLibs] {
  set found_site [$lib findSite $::env(PLACE_SITE)]
  if {$found_site ne "NULL"} {
    set site $found_site
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [snap_down [expr {$die_width - $core_margin}] $core_left $site_width]
set core_top [snap_down [expr {$die_height - $core_margin}] $core_bottom $row_height]
set notch_core_left [snap_down [expr {$notch_left - $core_margin}] $core_left $site_width]
set notch_core_bottom [snap_down [expr {$notch_bottom - $core_margin}] $core_bottom $row_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_bottom \
                   $core_right $notch_core_bottom $notch_core_left $notch_core_bottom \
                   $notch_core_left $core_top $core_left $core_top]
source $::env(MAKE_TRACKS)

# Notch blockage
odb::dbBlockage_create $block [dbu $notch_left] [dbu $notch_bottom] [dbu $die_width] [dbu $die_height]

# Window banks
# Each bank row is four pin-facing pairs, the even bank of a pair to the west
# with its pins on its east edge. Every control end (address, enables, clock)
# faces the middle band: the south row stands in R0 and MY, the north row in MX
# and R180.
set prev_banks [instances_of fakeram_256x128 *u_window_prev*]
set next_banks [instances_of fakeram_256x128 *u_window_next*]
if {[llength $prev_banks] != 8 || [llength $next_banks] != 8} {
  utl::error FLW 1 "expected 8 banks under each of u_window_prev and u_window_next, found [llength $prev_banks] and [llength $next_banks]"
}

set bank_master [[lindex $prev_banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set pixel_strip 16.0
set channel [expr {($notch_core_left - $core_left - $pixel_strip - 8 * $bank_width) / 4.0}]
if {$channel < 14.0} {
  utl::error FLW 2 [format "bank channels of %.2f um are under 14 um" $channel]
}

proc bank_column {index} {
  set pair [expr {$index / 2}]
  set side [expr {$index % 2}]
  return [expr {$::core_left + $::pixel_strip + $pair * (2 * $::bank_width + $::channel) \
                + $side * ($::bank_width + $::channel)}]
}

set north_y [expr {$core_top - $bank_height}]
for {set index 0} {$index < 8} {incr index} {
  set x [bank_column $index]
  if {$index % 2 == 0} {
    place_macro -macro_name [[lindex $next_banks $index] getName] -location [list $x $core_bottom] -orientation MY
    place_macro -macro_name [[lindex $prev_banks $index] getName] -location [list $x $north_y] -orientation R180
  } else {
    place_macro -macro_name [[lindex $next_banks $index] getName] -location [list $x $core_bottom] -orientation R0
    place_macro -macro_name [[lindex $prev_banks $index] getName] -location [list $x $north_y] -orientation MX
  }
}

# Vector store
# Two pin-facing pairs on the south edge of the southeast arm, centred under
# the vin pins, with their control ends up toward the inner corner.
set vector_macros [instances_of fakeram_256x64 *u_vector_store*]
if {[llength $vector_macros] != 4} {
  utl::error FLW 3 "expected 4 vector-store macros, found [llength $vector_macros]"
}
set vector_width [um [[[lindex $vector_macros 0] getMaster] getWidth]]
set vector_group [expr {4 * $vector_width + 2 * $channel}]
set vector_left [snap_down [expr {$notch_core_left + ($core_right - $notch_core_left - $vector_group) / 2.0}] \
                   $core_left $site_width]
for {set index 0} {$index < 4} {incr index} {
  set pair [expr {$index / 2}]
  set side [expr {$index % 2}]
  set x [expr {$vector_left + $pair * (2 * $vector_width + $channel) + $side * ($vector_width + $channel)}]
  place_macro -macro_name [[lindex $vector_macros $index] getName] -location [list $x $core_bottom] \
    -orientation [expr {$side ? "R0" : "MY"}]
}

foreach inst [concat $prev_banks $next_banks $vector_macros] {
  $inst setPlacementStatus FIRM
}

# Bank channels
# Each pin-facing channel between two banks carries both banks' SRAM pins and
# the wires into them from the middle band. Logic placed in it took the
# tracks that those wires need, and global routing overflowed there, so the
# channels get soft placement blockages: the placer keeps logic out, and the
# legalizer may still use them.
for {set pair 0} {$pair < 4} {incr pair} {
  set channel_left [expr {[bank_column [expr {2 * $pair}]] + $bank_width}]
  foreach {low high} [list $core_bottom [expr {$core_bottom + $bank_height}] $north_y $core_top] {
    set blockage [odb::dbBlockage_create $block [dbu $channel_left] [dbu $low] \
      [dbu [expr {$channel_left + $channel}]] [dbu $high]]
    $blockage setSoft
  }
}

# Edge strips under the bank rows
# The strips between the bank rows and the die's south and north edges are
# 1.08 um deep. The global router took them as a bypass between the bank
# channels and overflowed there, so they are closed to routing along the
# banks; the pins at the west edge stay clear of them, and the rows' rails at
# the core edge keep their vias.
set strip_left [bank_column 0]
set rail_clearance 0.2
foreach {low high} [list 0 [expr {$core_bottom - $rail_clearance}] [expr {$core_top + $rail_clearance}] $die_height] {
  foreach layer_name {M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] [dbu $strip_left] [dbu $low] \
      [dbu $notch_core_left] [dbu $high]
  }
}

# Narrow gaps
# A gap under 14 um between two macros, or between a macro and the core edge,
# would hold rows too short for a tap, so it is blocked for placement and
# left to the router.
set min_channel 14.0
set edge_depth 1.0
set boxes {}
foreach inst [concat $prev_banks $next_banks $vector_macros] {
  set box [$inst getBBox]
  lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] macro]
}
foreach edge [list \
    [list [expr {$core_left - $edge_depth}] $core_bottom $core_left $core_top] \
    [list $core_right $core_bottom [expr {$core_right + $edge_depth}] $notch_core_bottom] \
    [list $notch_core_left $notch_core_bottom [expr {$notch_core_left + $edge_depth}] $core_top] \
    [list $core_left [expr {$core_bottom - $edge_depth}] $core_right $core_bottom] \
    [list $core_left $core_top $notch_core_left [expr {$core_top + $edge_depth}]] \
    [list $notch_core_left $notch_core_bottom $core_right [expr {$notch_core_bottom + $edge_depth}]]] {
  lappend boxes [concat $edge edge]
}
set narrow_gaps 0
foreach first $boxes {
  foreach second $boxes {
    lassign $first ax0 ay0 ax1 ay1 akind
    lassign $second bx0 by0 bx1 by1 bkind
    if {$akind eq "edge" && $bkind eq "edge"} {
      continue
    }
    set low [expr {max($ay0, $by0)}]
    set high [expr {min($ay1, $by1)}]
    set gap [expr {$bx0 - $ax1}]
    if {$high > $low && $gap > 1e-3 && $gap < $min_channel} {
      odb::dbBlockage_create $block [dbu $ax1] [dbu $low] [dbu $bx0] [dbu $high]
      incr narrow_gaps
    }
    set low [expr {max($ax0, $bx0)}]
    set high [expr {min($ax1, $bx1)}]
    set gap [expr {$by0 - $ay1}]
    if {$high > $low && $gap > 1e-3 && $gap < $min_channel} {
      odb::dbBlockage_create $block [dbu $low] [dbu $ay1] [dbu $high] [dbu $by0]
      incr narrow_gaps
    }
  }
}
utl::info FLW 10 [format "die %.2f x %.2f um, notch %.2f x %.2f um, bank channels %.2f um, %d narrow gaps blocked" \
  $die_width $die_height [expr {$die_width - $notch_left}] [expr {$die_height - $notch_bottom}] $channel $narrow_gaps]

# Pins
# Each interface has its own stretch of edge, in bus order from the end nearest
# its logic, spread over two layers. Pins take only tracks that the power grid's
# straps on their layer leave free, so that every pin can be reached in a
# straight line.
proc clear_of_straps {layer_name position} {
  if {![info exists ::env(PDN_${layer_name}_STRAPS)]} {
    return 1
  }
  lassign $::env(PDN_${layer_name}_STRAPS) width spacing pitch offset
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set origin [expr {[$layer getDirection] eq "HORIZONTAL" ? $::core_bottom : $::core_left}]
  set phase [expr {fmod($position - $origin - $offset + $width / 2.0, $pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $pitch}]
  }
  set clearance 0.15
  return [expr {$phase > 2 * $width + $spacing + $clearance && $phase < $pitch - $clearance}]
}

proc free_tracks {layer_name low high} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set tracks {}
  set first [expr {int(ceil(([ord::microns_to_dbu $low] - $origin) / double($step)))}]
  set last [expr {int(floor(([ord::microns_to_dbu $high] - $origin) / double($step)))}]
  for {set index $first} {$index <= $last} {incr index} {
    set position [ord::dbu_to_microns [expr {$origin + $index * $step}]]
    if {[clear_of_straps $layer_name $position]} {
      lappend tracks [list $position $layer_name]
    }
  }
  return $tracks
}

proc place_pin_group {names edge from to layers} {
  set pin_length 0.4
  set slots {}
  foreach layer_name $layers {
    set slots [concat $slots [free_tracks $layer_name [expr {min($from, $to)}] [expr {max($from, $to)}]]]
  }
  set slots [lsort -real -index 0 [expr {$from < $to ? "-increasing" : "-decreasing"}] $slots]
  set count [llength $names]
  if {[llength $slots] < 2 * $count} {
    utl::error FLW 4 "[llength $slots] free tracks for $count pins on the $edge edge"
  }
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]] position layer_name
    set width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer_name] getWidth]]
    switch $edge {
      west        {set location [list [expr {$pin_length / 2}] $position]; set size [list $pin_length $width]}
      east        {set location [list [expr {$::die_width - $pin_length / 2}] $position]; set size [list $pin_length $width]}
      south       {set location [list $position [expr {$pin_length / 2}]]; set size [list $width $pin_length]}
      notch_west  {set location [list [expr {$::notch_left - $pin_length / 2}] $position]; set size [list $pin_length $width]}
      notch_south {set location [list $position [expr {$::notch_bottom - $pin_length / 2}]]; set size [list $width $pin_length]}
    }
    place_pin -pin_name [lindex $names $index] -layer $layer_name -location $location -pin_size $size
  }
}

proc bus {name width} {
  set bits {}
  for {set index 0} {$index < $width} {incr index} {
    lappend bits "$name\[$index\]"
  }
  return $bits
}

set pix_controls {tvalid tlast tuser tready}
set pix_prev [concat [lmap signal $pix_controls {string cat pix_prev_ $signal}] [bus pix_prev_tdata 512]]
set pix_next [concat [lmap signal $pix_controls {string cat pix_next_ $signal}] [bus pix_next_tdata 512]]
place_pin_group $pix_prev west $north_y $core_top {M4 M6}
place_pin_group $pix_next west [expr {$core_bottom + $bank_height}] $core_bottom {M4 M6}

set vin [concat {vin_tready vin_tvalid vin_tlast vin_tuser} [bus vin_tdata 64]]
place_pin_group $vin south $vector_left [expr {$vector_left + $vector_group}] {M5 M7}

set vout_tdata [bus vout_tdata 64]
set vout_corner_side [concat {vout_tvalid vout_tready vout_tlast vout_tuser} [lrange $vout_tdata 0 31]]
place_pin_group $vout_corner_side notch_west [expr {$notch_bottom + 2.0}] [expr {$north_y - 2.0}] {M4 M6}
place_pin_group [lrange $vout_tdata 32 63] notch_south [expr {$notch_left + 2.0}] \
  [expr {$notch_left + 2.0 + 0.5 * ($die_width - $notch_left)}] {M5 M7}

# Clock, reset and scan
# The bank channels carry the SRAM pins and the refill buses, so no port
# enters there. Clock, reset and scan_en enter on the west edge in the middle
# of the band between the bank rows, where the logic lies; the clock root is
# then as far from the farthest registers as it was on the south edge. Scan
# chains run west to east: the ports of the western eight enter beside the
# clock, those of the eastern eight on the east edge of the southeast arm.
set band_low [expr {$core_bottom + $bank_height}]
set band_high $north_y
set band_middle [expr {($band_low + $band_high) / 2.0}]
place_pin_group {scan_en rst_n clk} west [expr {$band_middle - 3.0}] [expr {$band_middle + 3.0}] {M4 M6}

proc scan_ports {first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}
place_pin_group [scan_ports 0 3] west [expr {$band_middle - 6.0}] [expr {$band_low + 4.0}] {M4 M6}
place_pin_group [scan_ports 4 7] west [expr {$band_middle + 6.0}] [expr {$band_high - 4.0}] {M4 M6}
place_pin_group [scan_ports 8 15] east [expr {$core_bottom + 4.0}] [expr {$notch_core_bottom - 4.0}] {M4 M6}

# Notch obstructions
# Routing obstructions cover the notch up to its edges on every layer, so that
# no wire of the block enters the interpolator's area. Only beside the end of
# each vout pin do they start 0.2 um inside, in a window 0.1 um wider than the
# pin on each side, so that the pin ends keep their end-of-line spacing.
set window_depth 0.2
set window_side 0.1
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set layer [$tech findLayer $layer_name]
  set west_windows {}
  set south_windows {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {abs([um [$box xMax]] - $notch_left) < 1e-3} {
          lappend west_windows [list [expr {[um [$box yMin]] - $window_side}] [expr {[um [$box yMax]] + $window_side}]]
        } elseif {abs([um [$box yMax]] - $notch_bottom) < 1e-3} {
          lappend south_windows [list [expr {[um [$box xMin]] - $window_side}] [expr {[um [$box xMax]] + $window_side}]]
        }
      }
    }
  }
  odb::dbObstruction_create $block $layer [dbu [expr {$notch_left + $window_depth}]] \
    [dbu [expr {$notch_bottom + $window_depth}]] [dbu $die_width] [dbu $die_height]
  set low $notch_bottom
  foreach window [lsort -real -index 0 $west_windows] {
    if {[lindex $window 0] > $low} {
      odb::dbObstruction_create $block $layer [dbu $notch_left] [dbu $low] \
        [dbu [expr {$notch_left + $window_depth}]] [dbu [lindex $window 0]]
    }
    set low [lindex $window 1]
  }
  odb::dbObstruction_create $block $layer [dbu $notch_left] [dbu $low] \
    [dbu [expr {$notch_left + $window_depth}]] [dbu $die_height]
  set low [expr {$notch_left + $window_depth}]
  foreach window [lsort -real -index 0 $south_windows] {
    if {[lindex $window 0] > $low} {
      odb::dbObstruction_create $block $layer [dbu $low] [dbu $notch_bottom] \
        [dbu [lindex $window 0]] [dbu [expr {$notch_bottom + $window_depth}]]
    }
    set low [lindex $window 1]
  }
  odb::dbObstruction_create $block $layer [dbu $low] [dbu $notch_bottom] \
    [dbu $die_width] [dbu [expr {$notch_bottom + $window_depth}]]
}

# Rows and taps
# Row pieces narrower than 14 um cannot hold a tap, so none is kept.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) -row_min_width $min_channel

save_stage 1_floorplan
