foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# PARASITICS
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
set reports $::env(POWER_REPORT_DIR)
report_activity_annotation > $reports/annotation.txt
report_power > $reports/power.txt
report_power -digits 6 -format json > $reports/power.json

set channel [open $reports/annotation.txt]
set annotation [read $channel]
close $channel
if {![regexp {vcd\s+(\d+)} $annotation -> annotated]
    || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  puts "POWER ERROR annotation report unreadable"
  exit 1
}
puts "POWER annotated $annotated unannotated $unannotated"

# ACTIVITY ORIGINS
set origins {}
foreach pin [get_pins -hierarchical *] {
  dict incr origins [lindex [get_property $pin activity] 2]
}
puts "POWER origins $origins"

# SRAM OUTPUTS
foreach inst [get_cells -filter "is_memory == 1" *] {
  set outputs 0
  set from_file 0
  set toggling 0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set activity [get_property $pin activity]
    incr outputs
    if {[lindex $activity 2] eq "vcd"} {
      incr from_file
    }
    if {[lindex $activity 0] > 0} {
      incr toggling
    }
  }
  puts "POWER sram [get_full_name $inst] outputs $outputs activity $from_file toggling $toggling"
}
