# Scan swap stage

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl
source flow/lib/scan.tcl

# Leave the constraints out, as their exceptions would not follow rebuilt registers
load_stage 2_floorplan 0
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every register but the reset synchronizers' for its scan twin
# The twins keep D, CLK and QN. QN is their only output, so the chains invert
# at every register.
set twins [dict create {*}$flow(scan_map)]
set scan_enable [port_net $flow(scan_enable)]
set swapped 0
set kept 0
set swaps {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(.*)$} $master_name -> base tag]} {
    continue
  }
  set excluded 0
  foreach pattern $flow(scan_exclude) {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  lappend swaps [list $inst [$db findMaster [dict get $twins $base]_ASAP7_75t_$tag]]
}

# Rebuild each register on its twin, as a master swap needs equal pins
foreach swap $swaps {
  lassign $swap inst twin
  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation $x $y
  $scan_inst setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped registers swapped, $kept left out by name"

save_stage 3_scan_swap
