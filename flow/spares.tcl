# SPARE CELL GROUPS
# One group at each site of the spare site list, for later metal-only changes. Every gate input is
# tied low. The spare flop is a scan flop with its data tied low and its reset tied high. It takes the
# clock and scan enable of the nearest gated register whose clock net has room, and joins a scan chain
# like the new registers, so that a later change only has to rewire its data and output. A tie cell
# drives eight inputs at most, the library's fanout limit, so each group has two low ties.
set spare_sites {}
source $::env(ECO_SPARE_SITES)

proc eco::gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [eco::driver $net]
    if {$driver eq ""} {
      return 0
    }
    set cell [$driver getInst]
    if {[string match sg13g2_*lgcp_* [[$cell getMaster] getName]]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$cell getMaster] getName]]} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

set gated_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] && [dict exists $start_status [$inst getName]]
      && [eco::clock_root $inst] eq "clk" && [eco::gated $inst]} {
    lappend gated_flops $inst
  }
}

set group 0
if {[llength $gated_flops] == 0} {
  utl::error FLW 975 "ECO: no gated register found for the spare flops."
}

foreach site $spare_sites {
  lassign $site site_x site_y
  set x [expr {int($site_x * $dbu)}]
  set y [expr {int($site_y * $dbu)}]
  set prefix [format "spare_%02d" $group]
  set cells {}
  foreach {role master} {tie_low_a sg13g2_tielo tie_low_b sg13g2_tielo tie_high sg13g2_tiehi nand2 sg13g2_nand2_1
      nor2 sg13g2_nor2_1 inv sg13g2_inv_1 mux2 sg13g2_mux2_1 buf sg13g2_buf_1 flop sg13g2_sdfrbpq_1} {
    set inst [eco::cell ${prefix}_$role $master]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set cells $role $inst
  }
  foreach {role pin net} {tie_low_a L_LO low_a tie_low_b L_LO low_b tie_high L_HI high} {
    [[dict get $cells $role] findITerm $pin] connect [eco::new_net ${prefix}_$net]
  }
  foreach {role pin} {nand2 A nand2 B nor2 A nor2 B inv A mux2 A0 mux2 A1 mux2 S} {
    [[dict get $cells $role] findITerm $pin] connect [eco::new_net ${prefix}_low_a]
  }
  foreach {role pin} {buf A flop D} {
    [[dict get $cells $role] findITerm $pin] connect [eco::new_net ${prefix}_low_b]
  }
  set flop [dict get $cells flop]
  [$flop findITerm RESET_B] connect [eco::new_net ${prefix}_high]
  [$flop findITerm Q] connect [eco::new_net ${prefix}_flop_Q]

  lappend eco::scan_pairs [list $flop ""]
  lappend eco::spare_flops $flop
  incr group
}
puts "ECO spare groups $group"
