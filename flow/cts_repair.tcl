# TIMING FROM THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which the constraints can find only
# once the tree is built. Every mode that sign-off times is loaded.
source [file join [file dirname [info script]] test_modes.tcl]
estimate_parasitics -placement

# CLOCK SKEW ON PURPOSE
source [file join [file dirname [info script]] clock_skew.tcl]

# PORT BUFFERS
# Ports that the functional constraints hold constant got no buffer at placement, so every port
# that still meets logic gets one beside its pin. The port nets are then kept from later repairs,
# which would otherwise put hold cells in front of the buffers, until detailed routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getSigType] in {POWER GROUND} || [$port getName] in {clk pclk} || $net eq "NULL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    set box [$port getBBox]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_buffer -net_name port_net \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND} && [$port getName] ni {clk pclk} && [$port getNet] ne "NULL"} {
    set_dont_touch [get_nets [[$port getNet] getName]]
  }
}

# REPAIR
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
