# Electrical repair and detailed placement
source [file join [file dirname [info script]] common.tcl]

open_stage 5_scan_stitch
read_constraints
estimate_parasitics -placement

# Port buffers
# Sign-off wants a buffer between every switching port and the logic.
buffer_ports -inputs -outputs

# The pixel inputs' minimum delay of 0 ps counts from the mean clock arrival,
# and their registers need about 27 ps more at the fast corner: the 10 ps hold
# uncertainty, the scan flop's hold time and the early derate on the clock.
# Their port buffers are therefore delay cells, one for each bit ahead of both
# refill entries, in place of hold cells added later.
# With PIXEL_INPUT_BUFFER empty (the 1.2 GHz grade) the port buffers stay
# buffers, and hold repair puts the delay beside each register instead.
if {$::env(PIXEL_INPUT_BUFFER) ne ""} {
  unset_dont_use $::env(PIXEL_INPUT_BUFFER)
  set delay_master [[ord::get_db] findMaster $::env(PIXEL_INPUT_BUFFER)]
  set swapped 0
  foreach port [get_ports -filter "direction == input" {pix_prev_* pix_next_*}] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        $inst swapMaster $delay_master
        incr swapped
      }
    }
  }
  utl::info FLW 40 "$swapped pixel port buffers made $::env(PIXEL_INPUT_BUFFER)"
  set_dont_use $::env(PIXEL_INPUT_BUFFER)
}

# scan_en is held by case analysis in the functional constraints, so its net
# is buffered only when case ports are asked for; it reaches every scan flop.
repair_design -case_ports

source [file join [file dirname [info script]] spares.tcl]

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 6_place_detail
