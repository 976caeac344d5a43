# Setup and hold of a synthesized netlist at the slow corner (ideal clock, no wires)

if {[info commands read_lef] ne ""} {
  foreach lef $::env(TIMING_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
read_sdc $::env(TIMING_SDC)

# Drive strengths
# The netlist leaves high-fanout buffering to layout, so cells are sized for their pin loads first.
report_worst_slack -max -digits 1
if {[info commands repair_design] ne ""} {
  repair_design
}

report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Paths by interface
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"]]
report_checks -from [all_inputs -no_clocks] -digits 1
report_checks -to [all_outputs] -digits 1
report_checks -to [lsearch -all -inline -not [lmap pin $sram_pins { expr {[get_property $pin direction] eq "input" ? $pin : ""} }] ""] -digits 1
report_checks -from [lsearch -all -inline -not [lmap pin $sram_pins { expr {[get_property $pin direction] eq "output" ? $pin : ""} }] ""] -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
