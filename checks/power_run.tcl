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

# PINS WITHOUT ACTIVITY
# The analysis gives no activity to the SRAM read data nets and the buffers and register inputs
# behind them, although the activity file holds their toggles and the reader counts them as
# annotated. We count those pins by the origin that the analysis reports, so the report can say
# what the figures leave out.
set origins {}
foreach pin [get_pins -hierarchical *] {
  dict incr origins [lindex [get_property $pin activity] 2]
}
puts "POWER origins $origins"

# SRAM OUTPUTS
foreach inst [get_cells -filter "is_memory == 1" *] {
  set outputs 0
  set toggling 0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    incr outputs
    if {[lindex [get_property $pin activity] 0] > 0} {
      incr toggling
    }
  }
  puts "POWER sram [get_full_name $inst] outputs $outputs toggling $toggling"
}
