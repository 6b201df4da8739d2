# SPARE CELL GROUPS
# The groups of release 1.1's plan, for later metal-only changes: flow/spare_sites.py finds their sites
# in the first global placement, and each group holds two low ties, a high tie, a NAND2, a NOR2, an
# inverter, a MUX2, a buffer and a scan flop. Every gate input is tied low. The flop's data is tied low
# and its reset high, and it takes the clock of the nearest gated core register, so the stitch below
# puts it in a chain like any other register. Ties drive eight inputs at most, the library's fanout limit.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set spare_folder [file join $::env(RESULTS_DIR) spares]
file mkdir $spare_folder
write_def $spare_folder/first_place.def
puts [exec python3 [file join [file dirname [info script]] spare_sites.py] $spare_folder/first_place.def \
  --groups $::env(SPARE_GROUPS) --reach $::env(SPARE_REACH) --out $spare_folder/sites.tcl]
set spare_sites {}
source $spare_folder/sites.tcl

# GATED CORE REGISTERS
set gated_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] || [scan::clock_root $inst] ne "clk"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} {
      lappend gated_flops [list {*}[$inst getLocation] $clock_net]
    }
  }
}
if {[llength $gated_flops] == 0} {
  utl::error FLW 980 "spares: no gated core register to clock the spare flops from."
}

proc spare_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

set scan_enable [scan::port_net $block scan_en]
set group 0
foreach site $spare_sites {
  lassign $site site_x site_y
  set x [expr {int($site_x * $dbu)}]
  set y [expr {int($site_y * $dbu)}]
  set prefix [format "spare_%02d" $group]
  set cells {}
  foreach {role master} {tie_low_a sg13g2_tielo tie_low_b sg13g2_tielo tie_high sg13g2_tiehi nand2 sg13g2_nand2_1
      nor2 sg13g2_nor2_1 inv sg13g2_inv_1 mux2 sg13g2_mux2_1 buf sg13g2_buf_1 flop sg13g2_sdfrbpq_1} {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set cells $role $inst
  }
  foreach {role pin net} {tie_low_a L_LO low_a tie_low_b L_LO low_b tie_high L_HI high} {
    [[dict get $cells $role] findITerm $pin] connect [spare_net $block ${prefix}_$net]
  }
  set low_a [$block findNet ${prefix}_low_a]
  set low_b [$block findNet ${prefix}_low_b]
  foreach {role pin} {nand2 A nand2 B nor2 A nor2 B inv A mux2 A0 mux2 A1 mux2 S} {
    [[dict get $cells $role] findITerm $pin] connect $low_a
  }
  foreach {role pin} {buf A flop D} {
    [[dict get $cells $role] findITerm $pin] connect $low_b
  }

  # The nearest gated register lends the flop its clock.
  set nearest ""
  set best 0
  foreach entry $gated_flops {
    lassign $entry flop_x flop_y clock_net
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $clock_net
      set best $distance
    }
  }
  set flop [dict get $cells flop]
  [$flop findITerm CLK] connect $nearest
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm RESET_B] connect [$block findNet ${prefix}_high]

  # Repairs must neither size nor remove the gates and ties, which drive no load. The flop stays free,
  # since the tree builder stops on a register that it may not touch.
  dict for {role inst} $cells {
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  incr group
}
utl::info FLW 981 "spares: $group spare groups placed."
