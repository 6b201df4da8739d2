source [file join [file dirname [info script]] scan.tcl]

# TARGETS
set utilization_target 0.53
set utilization_before_tree 0.06     ; # the tree and hold buffers still to come at placement
set pin_keepout 30.0
set edge_keepout 10.0
set min_column_gap 100.0
set min_strap_to_corner 7.2          ; # one gcell
set max_fanout 8
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_edges {
  west  {clk rst_n in_*}
  east  {out_*}
  north {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr}
  south {test_mode scan_* bist_*}
}
set macro_columns {raw0 0 raw1 0 lab0 1 lab1 1 lab2 1 count 2 median0 2 median1 2}
set macro_orients {raw0 R0 raw1 MX lab0 R0 lab1 MX lab2 MX count R0 median0 R0 median1 MX}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHECKED_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set checks 0

proc expect {condition message} {
  incr ::checks
  if {![uplevel 1 [list expr $condition]]} {
    puts "FAIL $message"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

# The core is the plan's, since a DEF carries only the rows, whose last one can end short of the core's
# top edge.
package require json
set plan_file [open $::env(FLOW_PLAN)]
set plan [json::json2dict [read $plan_file]]
close $plan_file
lassign [dict get $plan core] core_x1 core_y1 core_x2 core_y2
set core_height [expr {$core_y2 - $core_y1}]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / (($core_x2 - $core_x1) * $core_height)}]
puts [format "Utilization %.1f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]
if {$::env(CHECKED_STAGE) eq "placed"} {
  expect {$utilization <= $utilization_target && $utilization >= $utilization_target - $utilization_before_tree} \
    "utilization [format %.3f $utilization] is outside [expr {$utilization_target - $utilization_before_tree}] to $utilization_target"
} else {
  # A routed layout is held to the figure of its own utilization check, in percent, which follows what
  # each release adds to its outline.
  set routed_target [expr {$::env(UTILIZATION_TARGET) / 100.0}]
  set routed_tolerance [expr {$::env(UTILIZATION_TOLERANCE) / 100.0}]
  expect {abs($utilization - $routed_target) <= $routed_tolerance} \
    "utilization [format %.4f $utilization] is not within $routed_tolerance of $routed_target"
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set roles {}
  foreach role [dict keys $macro_columns] {
    if {[regexp "(^|\[./\])u_${role}(\[./\]|$)" [$inst getName]]} {
      lappend roles $role
    }
  }
  expect {[llength $roles] == 1} "macro [$inst getName] has no single role"
  if {[llength $roles] != 1} {
    continue
  }
  set role [lindex $roles 0]
  set box [$inst getBBox]
  dict set macros $role [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient] $inst]
}
expect {[dict size $macros] == 8} "[dict size $macros] of 8 macros found"

dict for {role macro} $macros {
  lassign $macro x1 y1 x2 y2 orient inst
  expect {$orient in {R0 MX}} "$role is placed $orient, not R0 or MX"
  expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$role is not fixed"
  expect {$x1 >= $core_x1 && $y1 >= $core_y1 && $x2 <= $core_x2 && $y2 <= $core_y2} "$role lies outside the core"
  # Pins face the band whose logic reads them: MX turns them up, R0 keeps them down.
  expect {$orient eq [dict get $macro_orients $role]} "$role is placed $orient, the plan has [dict get $macro_orients $role]"
  dict for {other other_macro} $macros {
    lassign $other_macro ox1 oy1 ox2 oy2
    if {$other ne $role} {
      expect {$x2 <= $ox1 || $ox2 <= $x1 || $y2 <= $oy1 || $oy2 <= $y1} "$role overlaps $other"
    }
  }
}

# COLUMNS FOLLOW THE DATA FLOW
# Columns are the macros on the north and south edges. The islands stand between them at mid-height,
# each with a channel of at least the column gap on both sides.
if {[dict size $macros] == 8} {
  foreach column {0 1 2} {
    set left($column) 1e9
    set right($column) -1e9
  }
  dict for {role column} $macro_columns {
    if {$role in {lab2 count}} {
      continue
    }
    lassign [dict get $macros $role] x1 y1 x2
    set left($column) [expr {min($left($column), $x1)}]
    set right($column) [expr {max($right($column), $x2)}]
  }
  expect {$left(1) - $right(0) >= $min_column_gap} "west gap is [expr {$left(1) - $right(0)}] um"
  expect {$left(2) - $right(1) >= $min_column_gap} "east gap is [expr {$left(2) - $right(1)}] um"
  lassign [dict get $macros lab2] lab2_x1 lab2_y1 lab2_x2
  lassign [dict get $macros count] count_x1 count_y1 count_x2
  expect {$lab2_x1 - $right(0) >= $min_column_gap} "channel west of lab2 is [expr {$lab2_x1 - $right(0)}] um"
  expect {$count_x1 - $lab2_x2 >= $min_column_gap} "channel between the islands is [expr {$count_x1 - $lab2_x2}] um"
  expect {$core_x2 - $count_x2 >= $min_column_gap} "channel east of count is [expr {$core_x2 - $count_x2}] um"
  foreach island {lab2 count} {
    lassign [dict get $macros $island] x1 y1 x2 y2
    set middle [expr {($y1 + $y2) / 2 - $core_y1}]
    expect {$middle > 0.3 * $core_height && $middle < 0.7 * $core_height} "$island is not at mid-height"
  }
}

# STRAPS CLEAR OF THE ISLANDS' CORNERS
# Each TopMetal1 strap drops a via stack to every rail. Beside an island's corner, where the bands'
# crossing nets turn, a stack takes the tracks that they need, so every island edge and keep-out edge
# keeps a gcell from each strap's centre.
set strap_centres {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal1" && [$shape getDY] > [$shape getDX]} {
        lappend strap_centres [expr {([um [$shape xMin]] + [um [$shape xMax]]) / 2}]
      }
    }
  }
}
set strap_centres [lsort -real -unique $strap_centres]
expect {[llength $strap_centres] > 0} "no upright TopMetal1 strap found"
foreach island {lab2 count} {
  if {![dict exists $macros $island] || [llength $strap_centres] == 0} {
    continue
  }
  lassign [dict get $macros $island] x1 y1 x2
  foreach edge [list [expr {$x1 - $edge_keepout}] $x1 $x2 [expr {$x2 + $edge_keepout}]] {
    set nearest [tcl::mathfunc::min {*}[lmap centre $strap_centres {expr {abs($edge - $centre)}}]]
    expect {$nearest >= $min_strap_to_corner} \
      "a TopMetal1 strap runs [format %.2f $nearest] um from $island's corner at x [format %.2f $edge]"
  }
}
puts "Straps: [llength $strap_centres] upright on TopMetal1"

# KEEP-OUTS
# No standard cell may overlap the strip along a macro's pin row or the margin round its other edges.
dict for {role macro} $macros {
  lassign $macro x1 y1 x2 y2 orient
  set below [expr {$orient eq "R0" ? $pin_keepout : $edge_keepout}]
  set above [expr {$orient eq "MX" ? $pin_keepout : $edge_keepout}]
  set zone [list [expr {$x1 - $edge_keepout + 0.01}] [expr {$y1 - $below + 0.01}] \
    [expr {$x2 + $edge_keepout - 0.01}] [expr {$y2 + $above - 0.01}]]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[um [$box xMax]] > [lindex $zone 0] && [um [$box xMin]] < [lindex $zone 2] &&
        [um [$box yMax]] > [lindex $zone 1] && [um [$box yMin]] < [lindex $zone 3]} {
      incr intruders
    }
  }
  expect {$intruders == 0} "$intruders cells inside the keep-out of $role"
}

# PIN SIDES
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  dict for {side patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  expect {$edge ne ""} "port $name has no edge in the targets"
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set placed 1
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
        [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
      expect {$side eq $edge} "port $name is on the $side edge, not $edge"
      if {$side eq "north" && [info exists right(0)]} {
        expect {$x > $right(0) && $x < $left(1)} "port $name at x $x is not in the west gap"
      }
      if {$side in {north south}} {
        set over_macro 0
        dict for {role macro} $macros {
          if {$role ni {lab2 count} && $x > [lindex $macro 0] && $x < [lindex $macro 2]} {
            set over_macro 1
          }
        }
        expect {!$over_macro} "port $name at x $x is not in a gap between macro columns"
      }
    }
  }
  expect {$placed} "port $name is not placed"
}

# ROUTING LAYERS
set config [open $::env(FLOW_CONFIG)]
set settings [read $config]
close $config
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set found [regexp -line "^export $name = (\\S+)\$" $settings -> layer]
  expect {$found && $layer in $signal_layers} "$name is not one of $signal_layers"
}
set layers [open $::env(FLOW_LAYERS)]
set found [regexp {set_routing_layers -signal (\S+)-(\S+)} [read $layers] -> low high]
close $layers
expect {$found && $low in $signal_layers && $high in $signal_layers} "global routing layers are not within $signal_layers"

# At placement the grid is the only wiring. Routed wires are held to their layers by sign-off's layout
# check (top_layer and top_supply_layer).
if {$::env(CHECKED_STAGE) eq "placed"} {
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          expect {[[$shape getTechLayer] getName] ne "TopMetal2"} "supply net [$net getName] uses TopMetal2"
        }
      }
    }
  }
}

# SCAN CHAINS
# Buffers, inverter pairs and delay cells that repair puts on chain and enable nets are looked
# through. A load reached through an odd number of inverters counts as a broken chain.
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]
}

proc driver_cell {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Port that clocks a register, through the tree's buffers and inverters, the delay cells that balance
# the pclk branch, and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set cell [driver_cell $net]
    if {$cell eq ""} {
      return ""
    }
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_buffer $cell]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# First stage of a synchronizer: its data comes, through buffers and hold delay cells, from a flop of
# the other clock or from a tie cell.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  set cell ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set cell [driver_cell $net]
    if {$cell eq "" || ![is_buffer $cell]} {
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  if {$net eq "NULL" || $cell eq ""} {
    return 0
  }
  set master [[$cell getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    return 1
  }
  return [expr {[string match sg13g2_sdfrbpq_* $master] && [clock_port $cell] ne [clock_port $inst]}]
}

proc inverts {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc loads_through_buffers {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set out [[$inst findITerm [expr {[inverts $inst] ? "Y" : "X"}]] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[loads_through_buffers $out [expr {$inverted ^ [inverts $inst]}]]
      }
    } elseif {!$inverted} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driving_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "" : [$bterm getName]}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return ""
    }
    set inverted [expr {$inverted ^ [inverts $driver]}]
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc reaches_port {net name {inverted 0}} {
  if {!$inverted && $name in [lmap bterm [$net getBTerms] {$bterm getName}]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [is_buffer $inst]} {
      set out [[$inst findITerm [expr {[inverts $inst] ? "Y" : "X"}]] getNet]
      if {$out ne "NULL" && [reaches_port $out $name [expr {$inverted ^ [inverts $inst]}]]} {
        return 1
      }
    }
  }
  return 0
}

# Scan enable reaches every flop through a buffer tree, whose nets keep to the library's fanout limit.
proc widest_fanout {net} {
  set own 0
  set widest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr own
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set widest [expr {max($widest, [widest_fanout [[$inst findITerm [expr {[inverts $inst] ? "Y" : "X"}]] getNet]])}]
    }
  }
  return [expr {max($own, $widest)}]
}
set scan_enable_fanout [widest_fanout [[$block findBTerm scan_en] getNet]]
expect {$scan_enable_fanout <= $max_fanout} "scan_en drives $scan_enable_fanout loads from one net"

set chained {}
set lengths {}
for {set chain 0} {$chain < $scan::chains} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set domain ""
  set changes {}
  set lockup 0
  set last ""
  set ended 0
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    set next {}
    foreach iterm [loads_through_buffers $net] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {($pin eq "SCD" && [string match sg13g2_sdfrbpq_* $master]) ||
          ($pin eq "D" && $master eq $scan::lockup_master)} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1} {
      expect 0 "chain $chain forks or stops at net [$net getName] ([llength $next] scan loads)"
      break
    }
    set inst [[lindex $next 0] getInst]
    set master [[$inst getMaster] getName]
    set out [[$inst findITerm Q] getNet]
    # The chain ends on an output flop whose functional input is tied low, so scan_out is low outside shift.
    if {$master ne $scan::lockup_master && $out ne "NULL" && [reaches_port $out scan_out\[$chain\]]} {
      set tie [scan::source_cell [[$inst findITerm D] getNet]]
      expect {$tie ne "" && [[$tie getMaster] getName] eq "sg13g2_tielo"} "chain $chain output flop has a live functional input"
      expect {[driving_port [[$inst findITerm SCE] getNet]] eq "scan_en"} "chain $chain output flop is not enabled by scan_en"
      expect {[clock_port $inst] eq "clk"} "chain $chain output flop is not clocked by clk"
      dict set chained [$inst getName] $chain
      incr length
      set ended 1
      break
    }
    # Every change of clock in a chain passes a lockup latch right before the first flop of the new
    # clock, and no latch stands where the clock stays.
    if {$master eq $scan::lockup_master} {
      lappend changes lockup
      expect {!$lockup} "chain $chain has two lockup latches in a row at [$inst getName]"
      set lockup 1
    } else {
      set root [clock_port $inst]
      expect {$root in {clk pclk}} "flop [$inst getName] is clocked from '$root', not clk or pclk"
      if {$domain ne "" && $root ne $domain} {
        lappend changes "$domain-$root"
        expect {$lockup} "chain $chain passes from $domain to $root at [$inst getName] without a lockup latch"
      } else {
        expect {!$lockup} "chain $chain has a lockup latch before [$inst getName] where the clock stays $root"
      }
      set lockup 0
      set domain $root
      set last $inst
      incr length
      expect {[driving_port [[$inst findITerm SCE] getNet]] eq "scan_en"} "flop [$inst getName] is not enabled by scan_en"
      expect {![dict exists $chained [$inst getName]]} "flop [$inst getName] is in two chains"
      dict set chained [$inst getName] $chain
    }
    set net [[$inst findITerm Q] getNet]
  }
  expect {$ended} "chain $chain does not reach its scan output"
  expect {!$lockup} "chain $chain ends on a lockup latch"
  expect {$last eq "" || ![first_stage $last]} "chain $chain ends on the first stage of a synchronizer"
  lappend lengths $length
  puts "Chain $chain: $length flops, clock changes: [expr {[llength $changes] ? $changes : {none}}]"
}
set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(df|sdf|dl[hl])} [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $scan::lockup_master} {
    incr flops
    expect {[dict exists $chained [$inst getName]]} "register [$inst getName] is in no chain"
  }
}
expect {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chains are not balanced: $lengths"

puts "$checks checks, $failures failed, $flops registers in [llength $lengths] chains"
if {$failures} {
  exit 1
}
