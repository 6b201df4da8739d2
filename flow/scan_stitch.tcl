source [file join [file dirname [info script]] scan.tcl]

# Spare groups come first, so that their flops join the chains.
if {[info exists ::env(SPARE_GROUPS)] && $::env(SPARE_GROUPS) > 0} {
  source [file join [file dirname [info script]] spare_groups.tcl]
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [scan::port_net $block scan_en]

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block [$inst getName]_$pin]
  }
  return [$iterm getNet]
}

# FLOPS BY DOMAIN
set bin_width [expr {40.0 * $dbu}]
set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  set root [scan::clock_root $inst]
  if {$root ni {clk pclk}} {
    utl::error FLW 920 "Flop [$inst getName] is clocked from '$root'."
  }
  set scan_root($inst) $root
  lassign [$inst getLocation] x y
  set column [expr {int($x / $bin_width)}]
  set key [expr {$column % 2 ? -$y : $y}]
  dict lappend flops $root [list $column $key $inst]
}
foreach inst [array names scan_root] {
  set first_stage($inst) [scan::first_stage $inst]
}

# CORE CLOCK AND RESET
# The output flops take the core clock ahead of any gate, and the reset net that most core flops share.
set core_clock [[$block findBTerm clk] getNet]
set resets {}
foreach inst [array names scan_root] {
  set net [[$inst findITerm RESET_B] getNet]
  if {$scan_root($inst) eq "clk" && $net ne "NULL" && [scan::source_cell $net] ne "" &&
      ![string match sg13g2_tie* [[[scan::source_cell $net] getMaster] getName]]} {
    dict incr resets [$net getName]
  }
}
set core_reset [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $resets] 0]]

# ORDER BY PLACE
# APB flops come first, so a chain changes clock at most once, from pclk to clk.
set order {}
foreach domain {pclk clk} {
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 [dict get $flops $domain]]] {
    lappend order [lindex $entry 2]
  }
}
set total [llength $order]
if {$total < $scan::chains} {
  utl::error FLW 921 "Only $total scan flops."
}

# CUT INTO BALANCED CHAINS
set start 0
for {set chain 0} {$chain < $scan::chains} {incr chain} {
  set length [expr {$total / $scan::chains + ($chain < $total % $scan::chains ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
  set last [expr {$length - 1}]
  # No chain may end on the first stage of a synchronizer.
  if {$first_stage([lindex $members $last])} {
    set members [lreplace $members $last-1 $last [lindex $members $last] [lindex $members $last-1]]
  }
  if {$first_stage([lindex $members end])} {
    utl::error FLW 922 "Chain $chain ends on a synchronizer's first stage."
  }

  set previous [scan::port_net $block scan_in\[$chain\]]
  set previous_domain ""
  set lockups 0

  # With SCAN_INPUT_FLOPS, the scan input also enters a flop of its own, which the end of global
  # placement moves beside its pin. The port's budget, half the core period in every mode, then covers
  # only the wire from the pin, and the long way to the chain's first flop starts from a register.
  set input_flops 0
  if {[info exists ::env(SCAN_INPUT_FLOPS)] && $::env(SCAN_INPUT_FLOPS)} {
    set flop [odb::dbInst_create $block [$db findMaster $scan::output_master] scan_in_flop_$chain]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_in_tie_$chain]
    [$flop findITerm D] connect [output_net $block $tie L_LO]
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm CLK] connect $core_clock
    [$flop findITerm RESET_B] connect $core_reset
    foreach cell [list $flop $tie] {
      $cell setLocation {*}[[lindex $members 0] getLocation]
      $cell setPlacementStatus PLACED
    }
    set previous [output_net $block $flop Q]
    set previous_domain clk
    set previous_flop $flop
    set input_flops 1
  }
  foreach flop $members {
    if {$previous_domain ne "" && $previous_domain ne $scan_root($flop)} {
      # Lockup latch, open while the launching clock is low, so the last flop's data is held past the
      # capturing clock's edge. From pclk to clk it follows the last APB flop, from clk to pclk the
      # scan input flop.
      set suffix [expr {$previous_domain eq "pclk" ? $chain : "in_$chain"}]
      set latch [odb::dbInst_create $block [$db findMaster $scan::lockup_master] scan_lockup_$suffix]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie_$suffix]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [output_net $block $tie L_HI]
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$flop getLocation]
        $cell setPlacementStatus PLACED
      }
      set previous [output_net $block $latch Q]
      incr lockups
    }
    [$flop findITerm SCD] connect $previous
    set previous [output_net $block $flop Q]
    set previous_domain $scan_root($flop)
    set previous_flop $flop
  }

  # The scan output is a flop of its own with its functional input tied low. It follows the chain
  # only while scan_en is high and falls one clk edge after it, so no path runs from scan_en
  # straight to the port, where shift gives each side only half the period.
  set out_net [scan::port_net $block scan_out\[$chain\]]
  set old ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old $iterm
    }
  }
  if {$old ne ""} {
    set cell [$old getInst]
    $old disconnect
    if {[[$cell getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
      odb::dbInst_destroy $cell
    }
  }
  set flop [odb::dbInst_create $block [$db findMaster $scan::output_master] scan_out_flop_$chain]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_out_tie_$chain]
  [$flop findITerm D] connect [output_net $block $tie L_LO]
  [$flop findITerm SCD] connect $previous
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm CLK] connect $core_clock
  [$flop findITerm RESET_B] connect $core_reset
  [$flop findITerm Q] connect $out_net
  foreach cell [list $flop $tie] {
    $cell setLocation {*}[$previous_flop getLocation]
    $cell setPlacementStatus PLACED
  }
  utl::info FLW 923 "Chain $chain: $length flops, $input_flops input flop and an output flop, $lockups lockup latch, from scan_in\[$chain\] to scan_out\[$chain\]."
}

# Ties and buffers that drove the scan outputs before are removed once nothing reads them.
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(tielo|tiehi|buf_)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set read 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set read 1
        }
      }
    }
    if {!$read} {
      odb::dbInst_destroy $inst
    }
  }
}

# New cells take their supplies from the grid's rules.
global_connect
