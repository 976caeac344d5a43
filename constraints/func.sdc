# Echidna-ME functional mode (times in ps, loads in fF)

# Clock
# The period is the one input that differs between the grades: 1000 ps for the 1.0 GHz grade (the
# default) and 833 ps for the 1.2 GHz grade, given as CLOCK_PERIOD (ps) by the flow and by each sign-off
# mode (Echidna-ME specification, Clocking), in whole ps. The port budgets are shares of it, rounded up to whole ps.
if {[info exists ::env(CLOCK_PERIOD)]} {
  set clock_period $::env(CLOCK_PERIOD)
} else {
  set clock_period 1000
}
set budget_50 [expr {(50 * $clock_period + 99) / 100}]
set budget_45 [expr {(45 * $clock_period + 99) / 100}]
set budget_35 [expr {(35 * $clock_period + 99) / 100}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Scan held off
# Every clock gate is enabled by its own logic in this mode, and scan shift is timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros
# Both macros have a typical view only, so they carry 10% in place of the cells' 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Pixel streams (previous and next frame): 50% of the cycle
set pixel_inputs [get_ports -filter "direction == input" {pix_prev_* pix_next_*}]
set pixel_outputs [get_ports -filter "direction == output" {pix_prev_* pix_next_*}]
set_input_delay {*}$outside -max $budget_50 $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs
set_output_delay {*}$outside -max $budget_50 $pixel_outputs
set_output_delay {*}$outside -min 0 $pixel_outputs

# Vector input stream: 45% of the cycle
set vin_inputs [get_ports -filter "direction == input" vin_*]
set vin_outputs [get_ports -filter "direction == output" vin_*]
set_input_delay {*}$outside -max $budget_45 $vin_inputs
set_input_delay {*}$outside -min 0 $vin_inputs
set_output_delay {*}$outside -max $budget_45 $vin_outputs
set_output_delay {*}$outside -min 0 $vin_outputs

# Vector output stream: 35% of the cycle
set vout_inputs [get_ports -filter "direction == input" vout_*]
set vout_outputs [get_ports -filter "direction == output" vout_*]
set_input_delay {*}$outside -max $budget_35 $vout_inputs
set_input_delay {*}$outside -min 0 $vout_inputs
set_output_delay {*}$outside -max $budget_35 $vout_outputs
set_output_delay {*}$outside -min 0 $vout_outputs

# Reset and scan: 50% of the cycle
set other_inputs [get_ports {rst_n scan_en scan_in[*]}]
set other_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $budget_50 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max $budget_50 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
