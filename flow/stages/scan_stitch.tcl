# Scan stitch stage

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl
source flow/lib/scan.tcl

load_stage 4_global_place 0
set block [ord::get_db_block]

# Group the scan registers by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root $inst]
  if {$root eq ""} {
    error "no clock port reaches [$inst getName]"
  }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
}

# Take the chains of each clock from the constraints, else share them out by
# register count with at least one a domain
set chain_indexes [dict create]
if {[file exists $flow(scan_chain_map)]} {
  source $flow(scan_chain_map)
  foreach root [dict keys $domains] {
    if {![info exists scan_chains($root)]} {
      error "$flow(scan_chain_map) gives no chains to $root"
    }
    dict set chain_indexes $root [lsort -integer $scan_chains($root)]
  }
} else {
  set shares {}
  set given 0
  set remainders {}
  dict for {root flops} $domains {
    set exact [expr {double($flow(scan_chains)) * [llength $flops] / $total}]
    set count [expr {max(1, int(floor($exact)))}]
    dict set shares $root $count
    lappend remainders [list $root [expr {$exact - $count}]]
    incr given $count
  }
  foreach item [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $flow(scan_chains)} {
      break
    }
    dict incr shares [lindex $item 0]
    incr given
  }
  set next 0
  dict for {root count} $shares {
    set indexes {}
    for {set i 0} {$i < $count} {incr i} {
      lappend indexes $next
      incr next
    }
    dict set chain_indexes $root $indexes
  }
}
set used [concat {*}[dict values $chain_indexes]]
if {[llength $used] != $flow(scan_chains) || [llength [lsort -unique $used]] != $flow(scan_chains)} {
  error "chains $used do not make $flow(scan_chains) distinct chains"
}

# Cut each domain into strips of equal count from west to east
# Within a strip a chain climbs the west half and comes down the east half,
# so that both ends lie near the scan pins on the south edge.
set chains {}
dict for {root flops} $domains {
  set count [llength [dict get $chain_indexes $root]]
  set by_x [lsort -integer -index 1 $flops]
  set size [llength $by_x]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $size / $count}]
    set last [expr {($strip + 1) * $size / $count - 1}]
    set members [lrange $by_x $first $last]
    set half [expr {[llength $members] / 2}]
    set west [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    set order {}
    foreach item [concat $west $east] {
      lappend order [lindex $item 0]
    }

    # End no chain on a synchronizer, whose first stage would then drive scan_out
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      set name [[lindex $order $index] getName]
      set is_sync 0
      foreach pattern $flow(sync_pattern) {
        if {[string match $pattern $name]} {
          set is_sync 1
        }
      }
      if {!$is_sync} {
        break
      }
    }
    if {$index < 0} {
      error "chain of $root holds only synchronizers"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    lappend chains [list [lindex [lindex $members 0] 1] $root $order]
  }
}

# Stitch each domain's chains in the order of its scan pins along the south edge
dict for {root indexes} $chain_indexes {
  set strips {}
  foreach chain [lsort -integer -index 0 $chains] {
    if {[lindex $chain 1] eq $root} {
      lappend strips $chain
    }
  }
  foreach index $indexes chain $strips {
    dict set chain_of $index $chain
  }
}
set gate_master [[ord::get_db] findMaster $flow(scan_out_gate)]
if {$gate_master eq "NULL"} {
  error "no cell $flow(scan_out_gate)"
}
set scan_enable [port_net $flow(scan_enable)]
foreach index [lsort -integer [dict keys $chain_of]] {
  lassign [dict get $chain_of $index] x root order
  set previous [port_net "$flow(scan_in)\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # Gate the last register with the scan enable onto the scan output
  # The output then stays low outside shift, as the RTL's tie has it, rather
  # than showing a datapath register that no reset sets.
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $gated

  # Take the scan output off its tie and onto the gate
  set out_name "$flow(scan_out)\[$index\]"
  set out_net [port_net $out_name]
  set driver [net_driver $out_net]
  set bterm [$block findBTerm $out_name]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $gated
    set anchor [[$driver getInst] getBBox]
  } else {
    $bterm disconnect
    $bterm connect $gated
    set anchor [$bterm getBBox]
  }

  # Put the gate by its pin, for legal placement to settle
  set core [$block getCoreArea]
  set x [expr {min(max([$anchor xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$anchor yMin], [$core yMin]), [$core yMax] - 2000)}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "scan stitch: chain %2d of %-10s %5d registers" $index $root [llength $order]]
}

# Remove tie cells that drive nothing now, but those kept as they are
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

save_stage 5_scan_stitch
