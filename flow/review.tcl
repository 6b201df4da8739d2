foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
set mode $::env(REVIEW_MODE)
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc ns {time} {
  if {$time eq ""} {
    return none
  }
  return [format %.3f [expr {$time * 1e9}]]
}

# PATHS TO BIST_DOUT
set report [open $reports/bist_dout_$mode.rpt w]
puts $report "Paths to bist_dout in $mode"
puts $report [format "%-6s %-6s %8s %10s" corner check paths "worst ns"]
foreach corner {slow typ fast} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -to [get_ports {bist_dout[*]}] -path_delay $delay -scenes $corner \
      -group_path_count 1000 -endpoint_path_count 1]
    puts $report [format "%-6s %-6s %8d %10s" $corner $check [llength $paths] [ns [worst_slack $paths]]]
  }
}
puts $report ""
with_output_to_variable worst {report_checks -to [get_ports {bist_dout[*]}] -path_delay max -scenes slow -format full -digits 3}
puts $report $worst
close $report
if {$mode ne "func"} {
  exit
}

# SRAM READ CAPTURE
# Distance from each A_DOUT pin to the register that captures it, through repair buffers and
# inverter pairs, and the capacitance that the pin drives against the macro's limit.
proc capture_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend loads {*}[capture_loads [[$inst findITerm X] getNet]]
    } elseif {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      lappend loads {*}[capture_loads [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      lappend loads $inst
    }
  }
  return $loads
}

proc net_capacitance {pin corner} {
  with_output_to_variable text {report_net -scene $corner -digits 4 [get_nets -of_objects [get_pins $pin]]}
  if {![regexp {Total capacitance:\s*([\d.]+)} $text -> total]} {
    utl::error FLW 940 "No capacitance reported for the net of $pin."
  }
  return $total
}

# The read data limit is the slow Liberty's, which the timer does not hand out.
proc read_data_limit {master} {
  foreach lib $::env(SLOW_LIBS) {
    if {[string match *$master* $lib]} {
      set file [open $lib]
      set text [read $file]
      close $file
      if {[regexp {bus\s*\(\s*"?A_DOUT"?\s*\).*?max_capacitance\s*:\s*([\d.]+)} $text -> limit]} {
        return $limit
      }
    }
  }
  utl::error FLW 941 "No A_DOUT capacitance limit for $master."
}

set report [open $reports/sram_capture.rpt w]
puts $report [format "%-28s %5s %9s %9s %10s %10s %8s" macro bits "mean um" "max um" "max pF" "limit pF" over]
foreach inst [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
  set macro [$block findInst $inst]
  set distances {}
  set worst_cap 0.0
  set over 0
  set limit [read_data_limit [[$macro getMaster] getName]]
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match A_DOUT* $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set nearest ""
    foreach flop [capture_loads [$iterm getNet]] {
      lassign [$flop getLocation] x y
      set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / $dbu}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne ""} {
      lappend distances $nearest
    }
    set cap [net_capacitance $inst/$pin slow]
    set worst_cap [expr {max($worst_cap, $cap)}]
    if {$cap > $limit} {
      incr over
    }
  }
  puts $report [format "%-28s %5d %9.1f %9.1f %10.4f %10.4f %8d" [string map {.u_macro ""} $inst] [llength $distances] \
    [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances] $worst_cap $limit $over]
}
close $report

# SRAM INPUT HOLD
# Worst hold slack into the data and address pins of each macro at each corner, with the macro clock's
# lead over the mean arrival at the wrapper's own registers.
set report [open $reports/sram_hold.rpt w]
puts $report [format "%-28s %-6s %10s %10s %10s" macro corner "lead ns" "A_DIN ns" "A_ADDR ns"]
foreach inst [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
  set wrapper [string range $inst 0 [expr {[string last . $inst] - 1}]]
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string first $wrapper. [get_full_name [$pin instance]]] == 0 && ![get_property [$pin instance] is_macro]} {
      lappend registers $pin
    }
  }
  foreach corner {slow typ fast} {
    set arrivals [lmap pin $registers {
      with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
      regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late
      expr {($early + $late) / 2}
    }]
    with_output_to_variable text {report_arrival -scene $corner -digits 4 [get_pins $inst/A_CLK]}
    regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late
    set lead [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - ($early + $late) / 2}]
    set slacks {}
    foreach bus {A_DIN A_ADDR} {
      lappend slacks [ns [worst_slack [find_timing_paths -to [get_pins $inst/$bus*] -path_delay min -scenes $corner \
        -group_path_count 1000 -endpoint_path_count 1]]]
    }
    puts $report [format "%-28s %-6s %10.3f %10s %10s" $wrapper $corner $lead {*}$slacks]
  }
}
close $report
