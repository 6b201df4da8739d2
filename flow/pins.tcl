source $::env(PLAN_DIR)/plan.tcl

# PINS OF AN EARLIER RELEASE
# A part that drops into the socket of an earlier release takes every pin's layer, place and size from
# that release's routed DEF, so that the placer below has no pin left to move.
if {[info exists ::env(PIN_DEF)] && $::env(PIN_DEF) ne ""} {
  set channel [open $::env(PIN_DEF)]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units]
      || ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_section]} {
    utl::error FLW 990 "pins: no units or PINS section in $::env(PIN_DEF)"
  }
  set placed 0
  foreach entry [split $pin_section ";"] {
    if {![regexp {^\s*-\s+(\S+)} $entry -> name] || [regexp {\+\s+USE\s+(POWER|GROUND)} $entry]} {
      continue
    }
    set name [string map {\\ ""} $name]
    if {![regexp {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> layer x1 y1 x2 y2]
        || ![regexp {\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s*$} $entry -> x y]} {
      utl::error FLW 991 "pins: cannot read the place of $name in $::env(PIN_DEF)"
    }
    set centre_x [expr {($x + ($x1 + $x2) / 2.0) / $def_units}]
    set centre_y [expr {($y + ($y1 + $y2) / 2.0) / $def_units}]
    place_pin -pin_name $name -layer $layer -location [list $centre_x $centre_y] \
      -pin_size [list [expr {double($x2 - $x1) / $def_units}] [expr {double($y2 - $y1) / $def_units}]]
    incr placed
  }
  set signal_ports 0
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  if {$placed != $signal_ports} {
    utl::error FLW 992 "pins: $placed pins read from $::env(PIN_DEF), the design has $signal_ports"
  }
  puts "pins: $placed pins placed as in $::env(PIN_DEF)"
} else {

  # PINS BY EDGE
  # Each group keeps to its edge, and those on the north and south edges to the gaps between macro columns.
  dict for {group region} [dict get $::plan pins] {
    set names {}
    foreach pattern [dict get $region ports] {
      foreach port [get_ports $pattern] {
        lappend names [get_name $port]
      }
    }
    lassign [dict get $region range] low high
    set_io_pin_constraint -pin_names $names -region [dict get $region edge]:$low-$high
  }
}
