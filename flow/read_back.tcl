read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design fdms_top

# LEF AGAINST LIBERTY
set lef_pins {}
foreach mterm [[[ord::get_db] findMaster fdms] getMTerms] {
  if {[$mterm getSigType] in {SIGNAL CLOCK}} {
    lappend lef_pins [$mterm getName]
  }
}
set lib_pins {}
foreach pin [get_lib_pins -of_objects [get_lib_cells */fdms]] {
  if {![$pin is_bus]} {
    lappend lib_pins [get_name $pin]
  }
}
set only_lef {}
foreach name $lef_pins {
  if {$name ni $lib_pins} {
    lappend only_lef $name
  }
}
set only_lib {}
foreach name $lib_pins {
  if {$name ni $lef_pins} {
    lappend only_lib $name
  }
}
if {[llength $only_lef] || [llength $only_lib] || [llength $lef_pins] == 0} {
  utl::error FLW 960 "LEF and Liberty pins differ: LEF only {$only_lef}, Liberty only {$only_lib}."
}
puts "pins: [llength $lef_pins] signal pins in both the LEF and the Liberty"
set library [get_name [get_property [get_lib_cells */fdms] library]]
puts "liberty: $library"

# BLOCK CLOCK ARRIVAL
# The mean register arrival that sign-off's port budgets counted from, in the same mode and corner.
set reference [open $::env(SIGNOFF_TIMING) r]
foreach line [split [read $reference] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference"} {
    set ::block_arrival([lindex $fields 1]) [lindex $fields 3]
  }
}
close $reference
foreach clock {clk pclk} {
  if {![info exists ::block_arrival($clock)]} {
    utl::error FLW 961 "$::env(SIGNOFF_TIMING) gives no mean arrival of $clock."
  }
  puts "block arrival: $clock $::block_arrival($clock)"
}

source $::env(TOP_SDC)

# PORT TIMING
# Slack through each of the block's pins, and for outputs the arrival of the clock-to-output arc.
proc figure {values pick} {
  set numbers {}
  foreach value $values {
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend numbers $value
    }
  }
  if {[llength $numbers] == 0} {
    return -
  }
  return [format %.4f [tcl::mathfunc::$pick {*}$numbers]]
}

set out [open $::env(OUT) w]
puts $out "# liberty $library"
puts $out [join {port direction setup_slack hold_slack max_arrival min_arrival} \t]
foreach port [lsort [lmap port [get_ports *] {get_name $port}]] {
  set pin [get_pins u_fdms/$port]
  set direction [get_property [get_ports $port] direction]
  set setup [figure [get_property $pin slack_max] min]
  set hold [figure [get_property $pin slack_min] min]
  set late -
  set early -
  if {$direction eq "output"} {
    set late [figure [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] max]
    set early [figure [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]] min]
  }
  puts $out [join [list $port $direction $setup $hold $late $early] \t]
}
close $out
