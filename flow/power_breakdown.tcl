# POWER BREAKDOWN OF ONE DATABASE
# Writes each instance's power, the instance graph, the SRAMs' power by pin group and the flops'
# clock-pin power, for flow/power_breakdown.py to group by unit and by cell class.
#
# Environment:
#   PB_LIBS      Liberty files, typical corner, macros last
#   PB_ODB       a database that OpenROAD reads, or PB_LEFS and PB_DEF
#   PB_SPEF      extracted parasitics; empty: wires estimated from placement (PB_ESTIMATE=placement)
#   PB_SDC       the functional mode's constraints
#   PB_ACTIVITY  activity as a Tcl array file (::so::activity(PIN) {density duty}), or
#   PB_VCD       a value dump of the bench, with PB_SCOPE, the design's scope in it
#   PB_OUT       folder for the tables
#   PB_QUICK     1: leave out the SRAM pin groups and the flop clock pins, which take half an hour
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

foreach lib $::env(PB_LIBS) { read_liberty $lib }
if {[env_or PB_ODB ""] ne ""} {
  read_db $::env(PB_ODB)
} else {
  foreach lef $::env(PB_LEFS) { read_lef $lef }
  read_def $::env(PB_DEF)
}

set spef [env_or PB_SPEF ""]
if {$spef ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
set ::clock_tree_built 1
read_sdc $::env(PB_SDC)
if {$spef eq ""} {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
}

# ACTIVITY
namespace eval ::so {}
if {[env_or PB_ACTIVITY ""] ne ""} {
  source $::env(PB_ACTIVITY)
} else {
  read_vcd -scope $::env(PB_SCOPE) $::env(PB_VCD)
}

set out $::env(PB_OUT)
file mkdir $out
set scene [sta::cmd_scene]

proc power_of {inst} {
  return [sta::instance_power $inst $::scene]
}

# INSTANCES AND GRAPH
# graph.tsv: driver instance, output pin, load instance, load pin (ports as instance "PORT").
set table [open $out/instances.tsv w]
set graph [open $out/graph.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set memories {}
set flops {}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} $name] $cell {*}[power_of $inst]] \t]
  set lib_cell [$inst liberty_cell]
  if {$lib_cell eq "NULL"} continue
  if {[string match RM_* $cell]} { lappend memories $inst }
  if {[regexp {^sg13g2_s?(df|dl[lh])} $cell]} { lappend flops $inst }
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set net [$pin net]
    if {$net eq "NULL"} continue
    set pin_name [get_property $pin lib_pin_name]
    foreach load [get_pins -quiet -of_objects [get_nets [get_full_name $net]] -filter "direction == input"] {
      set load_inst [get_property $load full_name]
      set load_inst [get_full_name [get_cells -of_objects $load]]
      puts $graph [join [list [string map {\\ {}} $name] $pin_name [string map {\\ {}} $load_inst] [get_property $load lib_pin_name]] \t]
    }
  }
}
close $table
close $graph

report_power > $out/report_power.txt
if {[env_or PB_QUICK 0]} {
  puts "BREAKDOWN instances [llength [sta::network_leaf_instances]] memories [llength $memories] flops [llength $flops] quick"
  exit 0
}

# SRAM POWER BY PIN GROUP
# A group's share is the drop in each macro's power when that group's pins stop toggling in every
# macro at once (their duty kept, so the clock pin's state-dependent energy is unchanged). A macro's
# power depends on its own pins alone, and each change costs one pass over the design.
proc quiet_pins {pins} {
  set saved {}
  foreach pin $pins {
    set activity [get_property $pin activity]
    lappend saved $pin $activity
    sta::set_power_pin_activity $pin 0.0 [lindex $activity 1]
  }
  return $saved
}
proc restore_pins {saved} {
  foreach {pin activity} $saved {
    sta::set_power_pin_activity $pin [lindex $activity 0] [lindex $activity 1]
  }
}
set groups {
  clock         {A_CLK A_BIST_CLK}
  address       {A_ADDR* A_BIST_ADDR*}
  data_in       {A_DIN* A_BIST_DIN*}
  masks_enables {A_BM* A_BIST_BM* A_MEN A_WEN A_REN A_BIST_MEN A_BIST_WEN A_BIST_REN A_BIST_EN A_DLY}
  read_data     {A_DOUT*}
}
set whole [dict create]
foreach inst $memories { dict set whole $inst [lindex [power_of $inst] 3] }
set sram [open $out/sram_groups.tsv w]
puts $sram "instance\tgroup\tpins\ttoggles_per_s\tpower_w"
set assigned [dict create]
foreach {group patterns} $groups {
  set pins [dict create]
  set all {}
  foreach inst $memories {
    set own {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name =~ $pattern"] { lappend own $pin }
    }
    dict set pins $inst $own
    lappend all {*}$own
  }
  set toggles [dict create]
  foreach inst $memories {
    set sum 0.0
    foreach pin [dict get $pins $inst] { set sum [expr {$sum + [lindex [get_property $pin activity] 0]}] }
    dict set toggles $inst $sum
  }
  set saved [quiet_pins $all]
  foreach inst $memories {
    set share [expr {[dict get $whole $inst] - [lindex [power_of $inst] 3]}]
    if {![dict exists $assigned $inst]} { dict set assigned $inst 0.0 }
    dict set assigned $inst [expr {[dict get $assigned $inst] + $share}]
    puts $sram [join [list [string map {\\ {}} [get_full_name $inst]] $group \
      [llength [dict get $pins $inst]] [dict get $toggles $inst] $share] \t]
  }
  restore_pins $saved
}
foreach inst $memories {
  puts $sram [join [list [string map {\\ {}} [get_full_name $inst]] other 0 0 \
    [expr {[dict get $whole $inst] - [dict get $assigned $inst]}]] \t]
}
close $sram

# FLOP CLOCK PINS
# A flop's clock-pin share is the drop in its internal power when every flop's clock pin stops
# toggling at once.
set clock_pins {}
set before [dict create]
foreach inst $flops {
  foreach candidate [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    if {[get_property $candidate lib_pin_name] in {CLK GATE GATE_N}} {
      lappend clock_pins $candidate
      dict set before $inst [lindex [power_of $inst] 0]
    }
  }
}
set saved [quiet_pins $clock_pins]
set clocked [open $out/flop_clock.tsv w]
puts $clocked "instance\tclock_pin_w"
dict for {inst internal} $before {
  puts $clocked "[string map {\\ {}} [get_full_name $inst]]\t[expr {$internal - [lindex [power_of $inst] 0]}]"
}
close $clocked
restore_pins $saved

puts "BREAKDOWN instances [llength [sta::network_leaf_instances]] memories [llength $memories] flops [llength $flops]"
