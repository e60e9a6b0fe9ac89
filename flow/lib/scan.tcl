# Flow library: scan

# Find the net on an instance pin, or an empty string
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : $net}]
}

# Find the driving instance pin of a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trace the clock port that reaches a register, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [pin_net $inst CLK]
  for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      set net [pin_net $gate CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [pin_net $gate A]
    } else {
      return ""
    }
  }
  return ""
}

# Find the net of a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Find the net on an output pin, made if the pin has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}
