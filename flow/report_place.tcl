foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS OF ONE MODE
# Each query is wrapped while the mode's file is read, so that a name that matches nothing fails the run.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [sdc_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
set sdc $::env(MODE_SDC)
read_sdc $sdc
foreach query $::unmatched {
  lappend failures "$sdc: $query matches nothing"
}
if {![check_setup -verbose -unconstrained_endpoints]} {
  lappend failures "$sdc: unconstrained endpoints"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename sdc_$command $command
}

# Only the main mode goes on to the layout checks, the timing reports and the views.
if {![info exists ::env(PLACED_DEF)]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit [expr {[llength $failures] > 0}]
}

# MACROS AND SUPPLIES
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

# TIMING AT THE SLOW CORNER
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
file mkdir $::env(REPORT_DIR)
report_wns
report_tns
report_worst_slack -max
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $::env(REPORT_DIR)/place_paths.rpt
report_checks -path_delay max -group_path_count 100000 -format end -digits 3 > $::env(REPORT_DIR)/place_endpoints.rpt
report_design_area

# READ DATA CAPTURE
# Distance from each A_DOUT pin to the register that captures it, through any repair buffers.
proc capture_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend loads {*}[capture_loads [[$inst findITerm X] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      lappend loads $inst
    }
  }
  return $loads
}
set dbu [$block getDbUnitsPerMicron]
set capture_report [open $::env(REPORT_DIR)/capture_distance.rpt w]
puts $capture_report [format "%-36s %6s %10s %10s %10s" macro bits "mean um" "max um" "BIST only"]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set distances {}
  set bist_only 0
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set nearest ""
    foreach flop [capture_loads [$iterm getNet]] {
      lassign [$flop getLocation] x y
      set distance [expr {(abs($x - [$pin xMin]) + abs($y - [$pin yMin])) / double($dbu)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq ""} {
      incr bist_only
    } else {
      lappend distances $nearest
    }
  }
  if {[llength $distances]} {
    puts $capture_report [format "%-36s %6d %10.1f %10.1f %10d" [$inst getName] [llength $distances] \
      [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances] $bist_only]
  }
}
close $capture_report
report_check_types -max_capacitance -max_slew -violators > $::env(REPORT_DIR)/electrical.rpt

# VIEWS FOR SIGN-OFF AND EQUIVALENCE
write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
