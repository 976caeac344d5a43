# Timing-driven global placement around the fixed macros
source [file join [file dirname [info script]] common.tcl]

open_stage 3_scan_swap
read_constraints

# Match unit spread
# Its adder tree draws about a third of the cells' power. Packed at the
# placement density it made the die's one drop hot spot, so its cells keep
# eight free sites on each side.
set_placement_padding -instances [get_cells u_match.*] -left 8 -right 8

# GLOBAL_PLACEMENT_ARGS adds a layout's own options (flow/settings_1200.mk).
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 \
  {*}$::env(GLOBAL_PLACEMENT_ARGS)

save_stage 4_place_global
