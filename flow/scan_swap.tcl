# Scan flops in place of the plain flops, before placement
source [file join [file dirname [info script]] common.tcl]

open_stage 2_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 20 "no scan_en net"
}

# Each DFFHQNx flop becomes the SDFHx flop of the same drive and threshold. Both
# have only QN, so the data path keeps its polarity, and every link of a chain
# inverts. A flop of any other kind has no scan twin here and stops the stage.
set swapped 0
set other_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master_name -> drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL|SDF|ASYNC)} $master_name]} {
      lappend other_flops "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 21 "no scan twin for $master_name"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $other_flops] > 0} {
  utl::error FLW 22 "flops without a scan twin: [join [lrange $other_flops 0 19] {, }]"
}
global_connect
utl::info FLW 23 "$swapped flops swapped for scan flops"

save_stage 3_scan_swap
