package require json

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

set channel [open $reports/power.json]
set power [json::json2dict [read $channel]]
close $channel
foreach group {Total Macro Pad Sequential Combinational Clock} {
  if {![dict exists $power $group total]} {
    puts "POWER ERROR no $group group in the power report"
    exit 1
  }
}
set cells [expr {[dict get $power Total total] - [dict get $power Macro total] - [dict get $power Pad total]}]
puts [format "POWER cells_w %.6e total_w %.6e macro_w %.6e clock_w %.6e annotated %d unannotated %d" \
  $cells [dict get $power Total total] [dict get $power Macro total] [dict get $power Clock total] \
  $annotated $unannotated]
