# Synthesis of echidna_me at the slow corner (gatesyn script, run from tools.mk)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# A standard-cell library goes first because the first one read sets the time unit (ps); the macros' are in ns.
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library {*}$::env(SYNTH_CELL_LEFS)

# Cells the flow must avoid
# Flip-flops and latches without a scan twin would stop the scan swap, scan and clock-gate cells are placed
# by later steps or by hand, and the weak xp/x1p cells are the platform's own dont-use set.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Sources
foreach define $::env(SYNTH_DEFINES) {
  read_rtl -define $define
}
read_rtl -top $top -ignore_assertions $::env(SYNTH_RTL)

# Registers stay as written
# Sign-off compares the netlist with the RTL register by register, so registers keep their names and
# polarity and equal or constant ones are not merged.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart for the cell count by unit, while logic is still optimised across their borders
set_keep_hierarchy -all -across

# Constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Ideal clock at the registers
# Sign-off counts port budgets from the registers' mean clock arrival, so synthesis must not add its
# own clock-tree estimate to the inputs' budget and take it from the outputs'. A given latency does that.
set_clock_latency 0 [get_clocks clk]

# Margin for layout
# Paths are built 5% slower than sign-off's late derate, as room for wires and repair that the estimate
# misses; on the full RTL this cost 30 cells and moved the worst path before placement from +26 to +52 ps.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# Clock gates
# The RTL instantiates every clock gate; some are enabled by a constant in shift and would otherwise be
# removed or merged.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates instantiated: [llength $gates]"
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

# Netlist and reports
write_netlist -flat -paths $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out/timing.txt
report_self_check > $out/self_check.txt

# Cell count by unit
# Cells of the flat netlist are named after their unit instance (u_match.xxx); the rest stand in the top.
set columns {cells macros flops gates area}
set units {}
array set count {}
array set vt {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set type [get_property $cell ref_name]
  set unit "(top)"
  if {[regexp {^\\?([A-Za-z0-9_]+(\[[0-9]+\])?)[./]} $name -> head]} {
    set unit $head
  }
  if {$unit ni $units} {
    lappend units $unit
    foreach column $columns {
      set count($unit,$column) 0
    }
  }
  if {[get_property $cell is_macro]} {
    incr count($unit,macros)
    continue
  }
  incr count($unit,cells)
  if {[regexp {^(DFF|SDF|DHL|DLL)} $type]} {
    incr count($unit,flops)
  }
  if {[regexp {^ICG} $type]} {
    incr count($unit,gates)
  }
  set count($unit,area) [expr {$count($unit,area) + [get_property $cell area]}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $type -> flavour]} {
    incr vt($flavour)
  }
}

foreach column $columns {
  set count(total,$column) 0
}
set report [open $out/cell_counts.txt w]
puts $report [format "%-20s %8s %7s %7s %6s %10s" unit cells macros flops gates area_um2]
foreach unit [concat [lsort $units] total] {
  if {$unit ne "total"} {
    foreach column $columns {
      set count(total,$column) [expr {$count(total,$column) + $count($unit,$column)}]
    }
  }
  puts $report [format "%-20s %8d %7d %7d %6d %10.1f" $unit {*}[lmap column $columns { set count($unit,$column) }]]
}
puts $report ""
puts $report "Standard cells by threshold voltage"
foreach flavour [lsort [array names vt]] {
  puts $report [format "%-4s %8d %6.2f%%" $flavour $vt($flavour) [expr {100.0 * $vt($flavour) / $count(total,cells)}]]
}
close $report
