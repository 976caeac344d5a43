# Electrical repair and detailed placement
source [file join [file dirname [info script]] common.tcl]

open_stage 5_scan_stitch
read_constraints
estimate_parasitics -placement

# Port buffers
# Sign-off wants a buffer between every switching port and the logic. They
# also give the pixel inputs some of the delay that their hold needs.
buffer_ports -inputs -outputs

# scan_en is held by case analysis in the functional constraints, so its net
# is buffered only when case ports are asked for; it reaches every scan flop.
repair_design -case_ports

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 6_place_detail
