# Power grid: M1 and M2 rails, M5 and M6 straps down to the macros' M4 pins, a mesh on M7 to M9
source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan

# Signals stay on M2 to M7; M8 and M9 carry only the grid
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign $::env(PDN_${layer}_STRAPS) width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Wider cut pitches on V6 and V8 keep the via arrays inside the deck's spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The core's M5 straps cross every macro; these grids add the vias down to the
# macros' horizontal M4 supply pins.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 2_pdn
