# Timing-driven global placement around the fixed macros
source [file join [file dirname [info script]] common.tcl]

open_stage 3_scan_swap
read_constraints

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

save_stage 4_place_global
