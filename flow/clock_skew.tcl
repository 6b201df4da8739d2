# SRAM CLOCK BRANCH
# Each memory's clock gate drives only the macro's two clock pins, so the tree leaves it about as early
# as the other gates. The macro's input hold at the slow corner (A_DIN up to 1.05 ns) and its read path
# both want the macro clock about 0.8 ns ahead of the wrapper's own registers. The gate is therefore
# moved up the built tree, an even number of inverters at a time, until the macro leads by that much.
set memory_lead 0.80
set memory_lead_tolerance 0.10
set memory_corner slow
set tree_fanout_limit 8

proc clock_arrival {pin corner {clock clk}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    utl::error FLW 930 "No rising $clock arrival at [get_full_name $pin]."
  }
  return [expr {($early + $late) / 2}]
}

proc mean_register_arrival {clock corner} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {![get_property $cell is_macro] && ![string match *lgcp* [get_property $cell ref_name]]} {
      lappend arrivals [clock_arrival $pin $corner $clock]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  return [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
}

set block [ord::get_db_block]
set memory_gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] && [string match *.u_macro_gate.* [$inst getName]]} {
    lappend memory_gates $inst
  }
}
if {[llength $memory_gates] != 8} {
  utl::error FLW 934 "[llength $memory_gates] memory clock gates found, not 8."
}

set memory_report {}
foreach gate $memory_gates {
  set wrapper [string range [$gate getName] 0 [expr {[string first .u_macro_gate. [$gate getName]] - 1}]]
  set macro_pin [get_pins $wrapper.u_macro/A_CLK]
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[string first $wrapper. [get_full_name $cell]] == 0 && ![get_property $cell is_macro]} {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    utl::error FLW 931 "No registers found in $wrapper."
  }

  # CLIMB THE TREE
  set clock_pin [$gate findITerm CLK]
  set moves 0
  while {$moves < 12} {
    set register_arrival [expr {[tcl::mathop::+ {*}[lmap pin $registers {clock_arrival $pin $memory_corner}]] / [llength $registers]}]
    set lead [expr {$register_arrival - [clock_arrival $macro_pin $memory_corner]}]
    if {$lead >= $memory_lead - $memory_lead_tolerance} {
      break
    }

    # The next tap is the nearest net above with the same polarity and room for one more load.
    set net [$clock_pin getNet]
    set inverted 0
    set tap ""
    for {set level 0} {$level < 64} {incr level} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_} $master]} {
        break
      }
      set inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
      set net [[$cell findITerm A] getNet]
      if {!$inverted && [net_loads $net] < $tree_fanout_limit} {
        set tap $net
        break
      }
    }
    if {$tap eq ""} {
      utl::warn FLW 932 [format "%s leads its registers by %.3f ns, and no tap above it is free." $wrapper $lead]
      break
    }

    # A tree net that loses its last load takes its driver with it.
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $tap
    while {[net_loads $old] == 0} {
      set driver [net_driver $old]
      if {$driver eq ""} {
        break
      }
      set cell [$driver getInst]
      set above [[$cell findITerm A] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $old
      set old $above
    }
    incr moves
    estimate_parasitics -placement
  }
  lappend memory_report [format "%-28s lead %.3f ns over %d registers, %d moves up the tree" $wrapper $lead [llength $registers] $moves]
}
foreach line $memory_report {
  utl::info FLW 933 $line
}

# APB TREE
# In shift the tester drives clk and pclk from one source, and the constraints time the two trees
# together. The APB tree, far smaller than the core tree, is delayed at its root to the core tree's
# mean arrival, since otherwise the configuration bundle and the scan chains' lockup crossing
# would miss hold by the difference. The functional constraints keep the clocks apart and never see it.
set apb_step 0.15
set apb_port [$block findBTerm pclk]
set dbu [$block getDbUnitsPerMicron]
set pin_box [$apb_port getBBox]
set apb_location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
  [expr {[[$block getCoreArea] yMax] / double($dbu) - 20.0}]]
set apb_delays 0
while {$apb_delays < 40} {
  set gap [expr {[mean_register_arrival clk $memory_corner] - [mean_register_arrival pclk $memory_corner]}]
  if {$gap < $apb_step} {
    break
  }
  set cell [expr {$gap > 0.5 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
  insert_buffer -net [[$apb_port getNet] getName] -buffer_cell $cell -buffer_name apb_clock_delay \
    -net_name apb_clock_delay -location $apb_location
  incr apb_delays
  estimate_parasitics -placement
}
utl::info FLW 935 [format "pclk delayed by %d cells at its root, its mean arrival %.3f ns before the core tree's at the slow corner" $apb_delays $gap]
