namespace eval scan {
  variable swaps {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
  variable chains 4
  variable lockup_master sg13g2_dllrq_1
  variable output_master sg13g2_sdfrbpq_1
}

# Port that clocks a register, through buffers, inverters and clock gates.
proc scan::clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan::port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 910 "The port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Cell that drives a net, through buffers and inverters; empty for a port or an open net.
proc scan::source_cell {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# First stage of a synchronizer: its data comes from a flop of the other clock or from a tie cell.
proc scan::first_stage {inst} {
  set source [scan::source_cell [[$inst findITerm D] getNet]]
  if {$source eq ""} {
    return 0
  }
  set master [[$source getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    return 1
  }
  return [expr {[string match sg13g2_sdfrbpq_* $master] && [scan::clock_root $source] ne [scan::clock_root $inst]}]
}
