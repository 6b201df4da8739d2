# SPARE MUXES BY THE OUTPUT REGISTERS
# Release 1.2 found no spare mux within 1,250 um of the RGB output registers, which sit at the east edge
# far from any group site, and had to reach them through a chain of spare buffers. Once the global
# placement has put those registers by their pins, more groups stand beside them, spread over their
# height. Each holds five MUX2s, a NAND2, a NOR2, an inverter and a buffer, all tied low, and no flop.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set output_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_output_stage\.out_(red|green|blue)} [$inst getName]]
      && [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    lappend output_flops [$inst getLocation]
  }
}
if {[llength $output_flops] < 30} {
  utl::error FLW 982 "spares: only [llength $output_flops] RGB output registers found."
}
set mean_x 0.0
foreach place $output_flops {
  set mean_x [expr {$mean_x + [lindex $place 0]}]
}
set mean_x [expr {int($mean_x / [llength $output_flops])}]
set heights [lsort -integer [lmap place $output_flops {lindex $place 1}]]

set first [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*_tie_high]]
set groups $::env(SPARE_OUTPUT_GROUPS)
set spare_cells {}
for {set index 0} {$index < $groups} {incr index} {
  set y [lindex $heights [expr {int(([llength $heights] - 1) * ($index + 0.5) / $groups)}]]
  set prefix [format "spare_%02d" [expr {$first + $index}]]
  set cells {}
  foreach {role master} {tie_low_a sg13g2_tielo tie_low_b sg13g2_tielo tie_low_c sg13g2_tielo
      nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 buf sg13g2_buf_1
      mux2 sg13g2_mux2_1 mux2_b sg13g2_mux2_1 mux2_c sg13g2_mux2_1 mux2_d sg13g2_mux2_1 mux2_e sg13g2_mux2_1} {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
    $inst setLocation $mean_x $y
    $inst setPlacementStatus PLACED
    dict set cells $role $inst
  }
  foreach {role net} {tie_low_a low_a tie_low_b low_b tie_low_c low_c} {
    set tie_net($net) [odb::dbNet_create $block ${prefix}_$net]
    [[dict get $cells $role] findITerm L_LO] connect $tie_net($net)
  }
  foreach {role pin net} {nand2 A low_a nand2 B low_a nor2 A low_a nor2 B low_a inv A low_a buf A low_a
      mux2 A0 low_b mux2 A1 low_b mux2 S low_b mux2_b A0 low_b mux2_b A1 low_b mux2_b S low_b
      mux2_c A0 low_c mux2_c A1 low_c mux2_c S low_c mux2_d A0 low_c mux2_d A1 low_c mux2_d S low_c
      mux2_e A0 low_a mux2_e A1 low_a} {
    [[dict get $cells $role] findITerm $pin] connect $tie_net($net)
  }
  [[dict get $cells mux2_e] findITerm S] connect $tie_net(low_b)
  lappend spare_cells {*}[dict values $cells]
}
global_connect

# Repairs must neither size nor remove cells that drive no load.
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
utl::info FLW 983 "spares: $groups groups of spare muxes beside [llength $output_flops] output registers."
