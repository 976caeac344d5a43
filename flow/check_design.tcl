# Checks on the globally placed design: constraints, supplies and macros
source [file join [file dirname [info script]] common.tcl]

open_stage 5_scan_stitch
read_constraints

set block [ord::get_db_block]
set faults {}

# Constraints
# Reading them already failed on a query that matches nothing. Every endpoint
# must be timed, every port constrained and every register clocked.
set setup_report [file join $::env(REPORTS_DIR) ci_check_setup.rpt]
check_setup -verbose > $setup_report
set handle [open $setup_report]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} {
  lappend faults "constraints: $findings"
}

# Supplies
# Every supply pin of every instance is on its net, and both grids hold
# together from the M9 pins down.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply: $net grid: $message"
  }
}

# Macros
# Each is fixed in place, lies inside the core rows' outline on the
# manufacturing grid, and overlaps no other macro and no placement blockage.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "macro: $name is off the manufacturing grid"
  }
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: $name leaves the core"
  }
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] < [$box xMax] && [$area xMax] > [$box xMin]
        && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
      lappend faults "macro: $name overlaps a placement blockage"
    }
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]} {
      lappend faults "macro: [[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}

set report [open [file join $::env(REPORTS_DIR) ci_checks.rpt] w]
puts $report "[llength $macros] macros, [llength [$block getInsts]] instances, [llength $faults] faults"
foreach fault $faults {
  puts $report $fault
}
close $report
if {[llength $faults] > 0} {
  utl::error FLW 40 "[llength $faults] faults, the first: [lindex $faults 0]"
}
utl::info FLW 41 "constraints, supplies and [llength $macros] macros pass"
